// Sample-store reads around each symbol instant, feeding the resampler pipeline.
module bdm_replay
  import bdm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         clk_en,
  input  cfg_t [3:0]   ctx,
  input  logic         start,
  input  logic [1:0]   tag,
  input  logic         side,
  input  logic [10:0]  symbols,
  input  logic [5:0]   blocks,
  input  logic [3:0]   seq,
  output logic         done,
  output logic         active,
  output logic [8:0]   low_row,
  output logic         reopenable,
  input  logic         traj_valid,
  output logic         traj_ready,
  output logic         traj_ready_next,
  input  logic [31:0]  traj_theta,
  input  logic [31:0]  traj_tau,
  input  logic         traj_last,
  input  logic         row_wr,
  input  logic         row_side,
  input  logic         row_wr_next,
  input  logic         row_side_next,
  input  logic [8:0]   row_addr,
  input  logic [127:0] row_data,
  output logic [7:0]   sb_men,
  output logic [7:0]   sb_wen,
  output logic [71:0]  sb_addr,
  output logic [255:0] sb_wdata,
  input  logic [255:0] sb_rdata,
  input  logic         advance,
  output logic         pipe_clk_en,
  output logic         out_valid,
  output logic         out_header,
  output logic         out_last,
  output logic [19:0]  out_header_word,
  output logic [63:0]  out_taps_i,
  output logic [63:0]  out_taps_q,
  output logic [11:0]  out_mu,
  output logic [31:0]  out_theta,
  output logic [3:0]   out_shift
);

  // Only theta[31:21] is kept, because the derotator's phase index round(theta, 22) mod 1024 takes
  // no carry from the bits below.

  // Beats held by the Farrow and derotator stages, which the clock enable must see.
  localparam int DOWNSTREAM_STAGES = 11;

  // Reads in flight plus words waiting for the pipeline. A read is issued only against a free
  // entry, so every word that arrives has a place even when the pipeline stops.
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic        header;
    logic        last;
    logic [3:0]  shift;
    logic [1:0]  rotate;          // bank of tap 0
    logic [3:0]  keep;            // taps inside the burst
    logic [11:0] mu;
    logic [10:0] phase;           // theta[31:21]
    logic [19:0] header_word;
  } entry_t;

  logic        side_q;
  logic        side_next;
  logic [11:0] sample_count;
  logic [3:0]  shift_q;
  logic        header_pending;
  logic        header_pending_next;
  logic [19:0] header_word_q;
  logic [9:0]  accept_symbol;
  logic        header_push;
  logic        issue;
  logic        entry_pop;
  logic [2:0]  entry_count;

  // BURST
  assign side_next           = start ? side : side_q;
  assign header_pending_next = start | (header_pending & ~header_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_q         <= 1'b0;
      sample_count   <= '0;
      shift_q        <= '0;
      header_pending <= 1'b0;
      header_word_q  <= '0;
    end else begin
      side_q         <= side_next;
      header_pending <= header_pending_next;
      if (start) begin
        sample_count  <= {symbols, 1'b0};
        shift_q       <= ctx[tag].out_shift;
        header_word_q <= {seq, 5'(blocks - 6'd1), symbols};
      end
    end
  end

  // READ STAGE
  // Tap i is sample first_sample + i, held in bank (first_sample + i) mod 4. Bank j therefore reads
  // the row of first_sample, or the next row when j is below first_sample mod 4.
  logic                read_valid;
  logic                read_valid_next;
  logic                read_last;
  logic [9:0]          read_symbol;
  logic [10:0]         read_phase;
  logic [11:0]         read_mu;
  logic [1:0]          read_rotate;
  logic [3:0]          read_keep;
  logic [3:0]          read_banks;
  logic [3:0][8:0]     read_row;
  logic signed [12:0]  first_sample;
  logic [3:0]          keep;
  logic [3:0]          banks;
  logic [3:0][8:0]     row;

  always_comb begin
    first_sample = $signed({2'b00, accept_symbol, 1'b0}) + 13'($signed(traj_tau[31:29])) - 13'sd1;
    for (int tap = 0; tap < 4; tap++) begin
      logic signed [12:0] sample;
      sample    = first_sample + 13'(tap);
      keep[tap] = !sample[12] && (sample[11:0] < sample_count);
    end
    for (int bank = 0; bank < 4; bank++) begin
      row[bank]   = 9'(first_sample >>> 2) + ((2'(bank) < first_sample[1:0]) ? 9'd1 : 9'd0);
      banks[bank] = keep[2'(bank) - first_sample[1:0]];
    end
  end

  assign traj_ready      = ~read_valid | issue;
  assign read_valid_next = traj_ready ? traj_valid : read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_last     <= 1'b0;
      read_symbol   <= '0;
      read_phase    <= '0;
      read_mu       <= '0;
      read_rotate   <= '0;
      read_keep     <= '0;
      read_banks    <= '0;
      read_row      <= '0;
      accept_symbol <= '0;
    end else begin
      read_valid <= read_valid_next;
      if (traj_valid && traj_ready) begin
        read_last     <= traj_last;
        read_symbol   <= accept_symbol;
        read_phase    <= traj_theta[31:21];
        read_mu       <= traj_tau[28:17];
        read_rotate   <= first_sample[1:0];
        read_keep     <= keep;
        read_banks    <= banks;
        read_row      <= row;
        accept_symbol <= accept_symbol + 10'd1;
      end
      if (start) begin
        accept_symbol <= '0;
      end
    end
  end

  // ISSUE
  // A row write takes all four banks of its side, and a read on that side waits a cycle.
  logic entry_room;
  logic read_blocked;

  assign entry_room   = (entry_count != 3'(QUEUE_DEPTH)) | entry_pop;
  assign read_blocked = row_wr & (row_side == side_q);
  assign header_push  = header_pending & entry_room;
  assign issue        = read_valid & ~header_pending & entry_room & ~read_blocked;

  always_comb begin
    for (int bank_side = 0; bank_side < 2; bank_side++) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic write_here;
        logic read_here;
        int   index;
        index      = 4 * bank_side + bank;
        write_here = row_wr && (row_side == 1'(bank_side));
        read_here  = issue && (side_q == 1'(bank_side)) && read_banks[bank];
        sb_men[index]            = write_here | read_here;
        sb_wen[index]            = write_here;
        sb_addr[9*index +: 9]    = write_here ? row_addr : read_row[bank];
        sb_wdata[32*index +: 32] = row_data[32*bank +: 32];
      end
    end
  end

  // BURST STATUS
  // low_row bounds every later read from below. A later symbol m has tau above -4 samples, so
  // its first tap is at least sample 2m - 5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      done    <= 1'b0;
      low_row <= '0;
    end else begin
      done <= issue & read_last;
      if (start) begin
        active  <= 1'b1;
        low_row <= '0;
      end else if (issue) begin
        active  <= ~read_last;
        low_row <= (read_symbol >= 10'd2) ? 9'((11'({read_symbol, 1'b0}) - 11'd3) >> 2) : 9'd0;
      end
    end
  end

  // REOPEN
  // The side takes a new burst only from the first trajectory point on. A
  // full first row of the new burst comes at least seven cycles after its
  // open, and by then the reads have passed symbol 4, which lifts low_row off
  // row 0. A shorter burst writes its only row at its close, earlier, and the
  // writer parks that row until low_row has passed it. The flag falls with
  // done, in the cycle in which the side becomes free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reopenable <= 1'b0;
    end else if (start || done) begin
      reopenable <= 1'b0;
    end else if (traj_valid && traj_ready) begin
      reopenable <= 1'b1;
    end
  end

  // READ ARRIVAL
  // sb_rdata is registered with no logic in front, four cycles after the request.
  logic [3:0]   arrive_valid;
  logic [3:0]   arrive_side;
  logic [255:0] sb_rdata_q;
  logic [127:0] arrival_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= '0;
      arrive_side  <= '0;
    end else if (issue || arrive_valid != 4'd0) begin
      arrive_valid <= {arrive_valid[2:0], issue};
      arrive_side  <= {arrive_side[2:0], side_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_rdata_q <= '0;
    end else begin
      sb_rdata_q <= sb_rdata;
    end
  end

  assign arrival_words = arrive_side[3] ? sb_rdata_q[255:128] : sb_rdata_q[127:0];

  // ENTRY QUEUE
  // One entry per issued symbol or header, in order. Its count is the credit for issuing.
  logic [QUEUE_DEPTH-1:0][$bits(entry_t)-1:0] entry_queue;
  logic [1:0]                                 entry_write_ptr;
  logic [1:0]                                 entry_read_ptr;
  logic [1:0]                                 entry_read_ptr_next;
  logic [2:0]                                 entry_count_next;
  entry_t                                     push_entry;
  entry_t                                     head_entry;
  logic                                       word_ready;

  always_comb begin
    push_entry = '0;
    if (header_pending) begin
      push_entry.header      = 1'b1;
      push_entry.shift       = shift_q;
      push_entry.header_word = header_word_q;
    end else begin
      push_entry.last   = read_last;
      push_entry.shift  = shift_q;
      push_entry.rotate = read_rotate;
      push_entry.keep   = read_keep;
      push_entry.mu     = read_mu;
      push_entry.phase  = read_phase;
    end
  end

  assign head_entry = entry_queue[entry_read_ptr];
  assign entry_pop  = advance & (entry_count != 3'd0) & (head_entry.header | word_ready);

  assign entry_read_ptr_next = entry_read_ptr + 2'(entry_pop);
  assign entry_count_next    = entry_count + 3'(header_push | issue) - 3'(entry_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_queue     <= '0;
      entry_write_ptr <= '0;
      entry_read_ptr  <= '0;
      entry_count     <= '0;
    end else begin
      if (header_push || issue) begin
        entry_queue[entry_write_ptr] <= push_entry;
        entry_write_ptr              <= entry_write_ptr + 2'd1;
      end
      entry_read_ptr <= entry_read_ptr_next;
      entry_count    <= entry_count_next;
    end
  end

  // WORD QUEUE
  // An arriving word goes straight to the pipeline when its entry is popped at once, else it waits here.
  logic [QUEUE_DEPTH-1:0][127:0] word_queue;
  logic [1:0]                    word_write_ptr;
  logic [1:0]                    word_read_ptr;
  logic [2:0]                    word_count;
  logic [2:0]                    word_count_next;
  logic                          word_push;
  logic                          word_pop;
  logic                          word_bypass;
  logic [127:0]                  head_words;

  assign word_ready  = (word_count != 3'd0) | arrive_valid[3];
  assign head_words  = (word_count != 3'd0) ? word_queue[word_read_ptr] : arrival_words;
  assign word_bypass = entry_pop & ~head_entry.header & (word_count == 3'd0);
  assign word_pop    = entry_pop & ~head_entry.header & (word_count != 3'd0);
  assign word_push   = arrive_valid[3] & ~word_bypass;

  assign word_count_next = word_count + 3'(word_push) - 3'(word_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_queue     <= '0;
      word_write_ptr <= '0;
      word_read_ptr  <= '0;
      word_count     <= '0;
    end else begin
      if (word_push) begin
        word_queue[word_write_ptr] <= arrival_words;
        word_write_ptr             <= word_write_ptr + 2'd1;
      end
      if (word_pop) begin
        word_read_ptr <= word_read_ptr + 2'd1;
      end
      word_count <= word_count_next;
    end
  end

  // RESAMPLER INPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_header      <= 1'b0;
      out_last        <= 1'b0;
      out_header_word <= '0;
      out_taps_i      <= '0;
      out_taps_q      <= '0;
      out_mu          <= '0;
      out_theta       <= '0;
      out_shift       <= '0;
    end else if (advance) begin
      out_valid <= entry_pop;
      if (entry_pop) begin
        out_header <= head_entry.header;
        out_last   <= head_entry.last;
        out_mu     <= head_entry.mu;
        out_theta  <= {head_entry.phase, 21'd0};
        out_shift  <= head_entry.shift;
        for (int tap = 0; tap < 4; tap++) begin
          logic [1:0]  lane;
          logic [31:0] sample;
          lane   = 2'(tap) + head_entry.rotate;
          sample = head_words[32*lane +: 32];
          out_taps_i[16*tap +: 16] <= head_entry.keep[tap] ? sample[15:0] : 16'd0;
          out_taps_q[16*tap +: 16] <= head_entry.keep[tap] ? sample[31:16] : 16'd0;
        end
      end
      if (entry_pop && head_entry.header) begin
        out_header_word <= head_entry.header_word;
      end
    end
  end

  // DOWNSTREAM OCCUPANCY
  logic [DOWNSTREAM_STAGES-1:0] downstream_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      downstream_valid <= '0;
    end else if (advance) begin
      downstream_valid <= {downstream_valid[DOWNSTREAM_STAGES-2:0], out_valid};
    end
  end

  // The Farrow and derotator stages clock only while the pipeline moves with a beat in it.
  assign pipe_clk_en = advance & (out_valid | (downstream_valid != '0));

  assign clk_en = start | header_pending | traj_valid | read_valid | done | (arrive_valid != 4'd0)
                | (advance & ((entry_count != 3'd0) | out_valid | (downstream_valid != '0)));

  // TRAJECTORY READY LOOK-AHEAD
  // The ready of the next cycle feeds the trajectory unit's registered clock enable. It takes
  // advance as high in that cycle, because the next advance follows this cycle's dec_ready, which
  // reaches only the output unit within its port budget. A decoder stall can therefore clock the
  // trajectory unit without a transfer, which leaves its state unchanged.
  logic [QUEUE_DEPTH-1:0] entry_headers_next;
  logic                   entry_pop_next;
  logic                   entry_room_next;
  logic                   read_blocked_next;
  logic                   issue_next;

  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      entry_t stored;
      stored                    = entry_queue[index];
      entry_headers_next[index] = stored.header;
      if ((header_push || issue) && entry_write_ptr == 2'(index)) begin
        entry_headers_next[index] = push_entry.header;
      end
    end
  end

  // The arrival register shifts whenever it holds a read, so its last stage takes stage 2 next.
  assign entry_pop_next    = (entry_count_next != 3'd0)
                           & (entry_headers_next[entry_read_ptr_next] | (word_count_next != 3'd0) | arrive_valid[2]);
  assign entry_room_next   = (entry_count_next != 3'(QUEUE_DEPTH)) | entry_pop_next;
  assign read_blocked_next = row_wr_next & (row_side_next == side_next);
  assign issue_next        = read_valid_next & ~header_pending_next & entry_room_next & ~read_blocked_next;
  assign traj_ready_next   = ~read_valid_next | issue_next;

  // CHECKS
  start_when_idle      : assert property (@(posedge clk) disable iff (!rst_n) !start || !active);
  entry_queue_bounded  : assert property (@(posedge clk) disable iff (!rst_n) entry_count <= 3'(QUEUE_DEPTH));
  words_behind_entries : assert property (@(posedge clk) disable iff (!rst_n) word_count <= entry_count);
  word_queue_room      : assert property (@(posedge clk) disable iff (!rst_n) !word_push || word_count != 3'(QUEUE_DEPTH) || word_pop);
  trajectory_length    : assert property (@(posedge clk)
                           !(traj_valid && traj_ready && traj_last) || accept_symbol == 10'(sample_count[11:1] - 11'd1));

endmodule
