// Access counts of the ten SRAM macros over one bench run, bound into the block.
module bdm_sram_probe (
  input logic         clk,
  input logic         rst_n,

  // sample banks, macro side of the wrappers
  input logic [7:0]   bank_men,
  input logic [7:0]   bank_wen,
  input logic [71:0]  bank_addr,
  input logic [255:0] bank_dout,

  // state stores, macro side of the wrappers
  input logic [1:0]   store_men,
  input logic [1:0]   store_wen,
  input logic [17:0]  store_addr,
  input logic [127:0] store_dout,

  // replay arrival
  input logic         replay_arrive,
  input logic         replay_arrive_side,
  input logic [255:0] replay_words,

  // trajectory arrival
  input logic         traj_arrive,
  input logic         traj_side,
  input logic [127:0] traj_words,

  // smoother catch and load
  input logic         smoother_catch,
  input logic         smoother_side,
  input logic [95:0]  smoother_caught,
  input logic         smoother_load,
  input logic [3:0]   smoother_load_word,
  input logic         smoother_step_end,

  // requests and bursts
  input logic [7:0]   replay_men,
  input logic [7:0]   replay_wen,
  input logic         traj_req,
  input logic         smoother_read,
  input logic         open_accept,
  input logic [1:0]   open_tag,
  input logic         replay_start,
  input logic [1:0]   replay_tag,
  input logic [10:0]  replay_symbols,
  input logic [5:0]   replay_blocks,
  input logic         smoother_start,
  input logic [1:0]   smoother_tag
);

  localparam int MACROS = 10;
  localparam int BURSTS = 64;

  // COUNTERS
  longint cycles = 0;
  longint enabled [MACROS];
  longint writes [MACROS];
  longint reads [MACROS];
  longint used [MACROS];
  longint repeats [MACROS];
  longint mismatches [MACROS];

  // A read's word as the macro gives it, and the stages until its consumer must have taken it.
  logic [2:0]  read_pipe [MACROS];
  logic [63:0] word_pipe [MACROS][3];
  logic [8:0]  last_read_addr [MACROS];
  logic        last_read_valid [MACROS];

  int     bursts_opened = 0;
  int     burst_of_tag [4];
  int     replay_burst = -1;
  int     smoother_burst = -1;
  longint burst_sample_reads [BURSTS];
  longint burst_traj_reads [BURSTS];
  longint burst_smoother_reads [BURSTS];
  int     burst_symbols [BURSTS];
  int     burst_blocks [BURSTS];
  int     burst_tag [BURSTS];

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      enabled[m] = 0;
      writes[m] = 0;
      reads[m] = 0;
      used[m] = 0;
      repeats[m] = 0;
      mismatches[m] = 0;
      read_pipe[m] = '0;
      last_read_valid[m] = 1'b0;
    end
    for (int b = 0; b < BURSTS; b++) begin
      burst_sample_reads[b] = 0;
      burst_traj_reads[b] = 0;
      burst_smoother_reads[b] = 0;
      burst_symbols[b] = 0;
      burst_blocks[b] = 0;
      burst_tag[b] = -1;
    end
    for (int t = 0; t < 4; t++) begin
      burst_of_tag[t] = -1;
    end
  end

  function automatic logic macro_men(int m);
    return m < 8 ? bank_men[m] : store_men[m - 8];
  endfunction

  function automatic logic macro_wen(int m);
    return m < 8 ? bank_wen[m] : store_wen[m - 8];
  endfunction

  function automatic logic [8:0] macro_addr(int m);
    return m < 8 ? bank_addr[9*m +: 9] : store_addr[9*(m - 8) +: 9];
  endfunction

  function automatic logic [63:0] macro_dout(int m);
    return m < 8 ? 64'(bank_dout[32*m +: 32]) : store_dout[64*(m - 8) +: 64];
  endfunction

  // CONSUMER, CYCLE AFTER THE READ REGISTER LOADS
  // Two falling edges after the macro's read edge. Only the smoother catches its word here.
  function automatic logic caught_now(int m);
    return m >= 8 && smoother_catch && smoother_side == 1'(m - 8);
  endfunction

  // CONSUMER, ONE CYCLE LATER
  // The replay and trajectory arrival registers hold the word, and the smoother loads what it caught.
  function automatic logic arrived_now(int m, logic [63:0] word, logic caught, output logic holds);
    logic [23:0] low;
    logic [23:0] high;
    holds = 1'b1;
    if (m < 8) begin
      holds = replay_words[32*m +: 32] == word[31:0];
      return replay_arrive && replay_arrive_side == 1'(m / 4);
    end
    low  = smoother_side ? smoother_caught[71:48] : smoother_caught[23:0];
    high = smoother_side ? smoother_caught[95:72] : smoother_caught[47:24];
    if (caught) begin
      holds = low == word[23:0] && high == word[55:32];
      return smoother_load && (smoother_load_word <= 4'd11 || (smoother_load_word == 4'd12 && smoother_step_end));
    end
    holds = traj_words[64*(m - 8) +: 64] == word;
    return traj_arrive && traj_side == 1'(m - 8);
  endfunction

  // MACRO ACCESSES
  // Sampled at the falling edge, where the wrapper's registered enables hold the access that the
  // macro takes at the next rising edge.
  logic [MACROS-1:0] caught_pipe;

  initial caught_pipe = '0;

  always @(posedge clk) begin
    cycles++;
  end

  // An arrival or catch with no read behind it means the stages above are misaligned.
  longint orphans = 0;

  always @(negedge clk) begin
    if (replay_arrive && !(read_pipe[4 * replay_arrive_side][2] || read_pipe[4 * replay_arrive_side + 1][2]
                           || read_pipe[4 * replay_arrive_side + 2][2] || read_pipe[4 * replay_arrive_side + 3][2])) begin
      orphans++;
    end
    if (traj_arrive && !read_pipe[8 + traj_side][2]) begin
      orphans++;
    end
    if (smoother_catch && !read_pipe[8 + smoother_side][1]) begin
      orphans++;
    end

    for (int m = 0; m < MACROS; m++) begin
      logic holds;
      if (read_pipe[m][2]) begin
        if (arrived_now(m, word_pipe[m][2], caught_pipe[m], holds)) begin
          used[m]++;
          if (!holds) begin
            mismatches[m]++;
          end
        end
      end
      caught_pipe[m] = read_pipe[m][1] && caught_now(m);
      word_pipe[m][2] = word_pipe[m][1];
      if (read_pipe[m][0]) begin
        word_pipe[m][1] = macro_dout(m);
      end
      read_pipe[m] = {read_pipe[m][1:0], 1'b0};

      if (rst_n && macro_men(m)) begin
        enabled[m]++;
        if (macro_wen(m)) begin
          writes[m]++;
          if (last_read_valid[m] && last_read_addr[m] == macro_addr(m)) begin
            last_read_valid[m] = 1'b0;
          end
        end else begin
          reads[m]++;
          read_pipe[m][0] = 1'b1;
          if (last_read_valid[m] && last_read_addr[m] == macro_addr(m)) begin
            repeats[m]++;
          end
          last_read_addr[m] = macro_addr(m);
          last_read_valid[m] = 1'b1;
        end
      end
    end
  end

  // BURST ATTRIBUTION
  // Requests are counted where the units issue them, one cycle ahead of the macro.
  always @(negedge clk) begin
    if (rst_n) begin
      if (open_accept) begin
        if (bursts_opened < BURSTS) begin
          burst_tag[bursts_opened] = open_tag;
        end
        burst_of_tag[open_tag] = bursts_opened;
        bursts_opened++;
      end
      if (replay_start) begin
        replay_burst = burst_of_tag[replay_tag];
        if (replay_burst >= 0 && replay_burst < BURSTS) begin
          burst_symbols[replay_burst] = replay_symbols;
          burst_blocks[replay_burst] = replay_blocks;
        end
      end
      if (smoother_start) begin
        smoother_burst = burst_of_tag[smoother_tag];
      end
      if (replay_burst >= 0 && replay_burst < BURSTS) begin
        burst_sample_reads[replay_burst] += $countones(replay_men & ~replay_wen);
        burst_traj_reads[replay_burst] += traj_req;
      end
      if (smoother_burst >= 0 && smoother_burst < BURSTS) begin
        burst_smoother_reads[smoother_burst] += smoother_read;
      end
    end
  end

  // REPORT
  final begin
    $display("SRAM_PROBE bound cycles=%0d end_ps=%0d orphans=%0d", cycles, longint'($realtime * 1000.0), orphans);
    for (int m = 0; m < MACROS; m++) begin
      string name;
      if (m < 8) begin
        name = $sformatf("sample[%0d]", m);
      end else begin
        name = $sformatf("state[%0d]", m - 8);
      end
      $display("SRAM_MACRO %s cycles=%0d enabled=%0d writes=%0d reads=%0d used=%0d repeats=%0d mismatches=%0d",
               name, cycles, enabled[m], writes[m], reads[m], used[m], repeats[m], mismatches[m]);
    end
    for (int b = 0; b < bursts_opened && b < BURSTS; b++) begin
      $display("SRAM_BURST %0d tag=%0d symbols=%0d blocks=%0d sample_reads=%0d traj_reads=%0d smoother_reads=%0d",
               b, burst_tag[b], burst_symbols[b], burst_blocks[b], burst_sample_reads[b], burst_traj_reads[b],
               burst_smoother_reads[b]);
    end
  end

endmodule

bind bdm_channel bdm_sram_probe u_sram_probe (
  .clk                (core_clk),
  .rst_n              (core_rst_sync_n),
  .bank_men           ({g_sample_bank[7].u_bank.men_q, g_sample_bank[6].u_bank.men_q,
                        g_sample_bank[5].u_bank.men_q, g_sample_bank[4].u_bank.men_q,
                        g_sample_bank[3].u_bank.men_q, g_sample_bank[2].u_bank.men_q,
                        g_sample_bank[1].u_bank.men_q, g_sample_bank[0].u_bank.men_q}),
  .bank_wen           ({g_sample_bank[7].u_bank.wen_q, g_sample_bank[6].u_bank.wen_q,
                        g_sample_bank[5].u_bank.wen_q, g_sample_bank[4].u_bank.wen_q,
                        g_sample_bank[3].u_bank.wen_q, g_sample_bank[2].u_bank.wen_q,
                        g_sample_bank[1].u_bank.wen_q, g_sample_bank[0].u_bank.wen_q}),
  .bank_addr          ({g_sample_bank[7].u_bank.addr_q, g_sample_bank[6].u_bank.addr_q,
                        g_sample_bank[5].u_bank.addr_q, g_sample_bank[4].u_bank.addr_q,
                        g_sample_bank[3].u_bank.addr_q, g_sample_bank[2].u_bank.addr_q,
                        g_sample_bank[1].u_bank.addr_q, g_sample_bank[0].u_bank.addr_q}),
  .bank_dout          ({g_sample_bank[7].u_bank.dout, g_sample_bank[6].u_bank.dout,
                        g_sample_bank[5].u_bank.dout, g_sample_bank[4].u_bank.dout,
                        g_sample_bank[3].u_bank.dout, g_sample_bank[2].u_bank.dout,
                        g_sample_bank[1].u_bank.dout, g_sample_bank[0].u_bank.dout}),
  .store_men          ({g_state_store[1].u_store.men_q, g_state_store[0].u_store.men_q}),
  .store_wen          ({g_state_store[1].u_store.wen_q, g_state_store[0].u_store.wen_q}),
  .store_addr         ({g_state_store[1].u_store.addr_q, g_state_store[0].u_store.addr_q}),
  .store_dout         ({g_state_store[1].u_store.dout, g_state_store[0].u_store.dout}),
  .replay_arrive      (u_replay.arrive_valid[3]),
  .replay_arrive_side (u_replay.arrive_side[3]),
  .replay_words       (u_replay.sb_rdata_q),
  .traj_arrive        (u_traj.arrive_valid[3]),
  .traj_side          (u_traj.side_q),
  .traj_words         (u_traj.capture),
  .smoother_catch     (u_smoother.pending_valid[2] && smoother_clk_en),
  .smoother_side      (u_smoother.run_side),
  .smoother_caught    (u_smoother.caught),
  .smoother_load      (u_smoother.load_now),
  .smoother_load_word (u_smoother.load_word),
  .smoother_step_end  (u_smoother.step_end),
  .replay_men         (sb_men),
  .replay_wen         (sb_wen),
  .traj_req           (traj_ss_req),
  .smoother_read      (smo_ss_req && smo_ss_gnt && !smo_ss_we),
  .open_accept        (u_burst_ctl.open_accept),
  .open_tag           (u_burst_ctl.open_tag_now),
  .replay_start       (rep_start),
  .replay_tag         (rep_tag),
  .replay_symbols     (rep_symbols),
  .replay_blocks      (rep_blocks),
  .smoother_start     (smo_start),
  .smoother_tag       (smo_tag)
);
