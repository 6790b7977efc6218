`timescale 1ns/1ps

module bdm_channel_tb;

  // COUNTERS
  localparam int COUNTERS = 6;
  localparam int DELIVERED = 0;
  localparam int DROP_NO_SIDE = 1;
  localparam int DROP_MALFORMED = 2;
  localparam int DROP_OVERRUN = 3;
  localparam int STRAY_MARKS = 4;
  localparam int BAD_PILOT_RUNS = 5;

  function automatic string counter_name(int n);
    case (n)
      DELIVERED: return "DELIVERED";
      DROP_NO_SIDE: return "DROP_NO_SIDE";
      DROP_MALFORMED: return "DROP_MALFORMED";
      DROP_OVERRUN: return "DROP_OVERRUN";
      STRAY_MARKS: return "STRAY_MARKS";
      default: return "BAD_PILOT_RUNS";
    endcase
  endfunction

  // reset values of TED_GAIN and the noise registers 0x09 to 0x0F
  localparam int NOISE_RESET [8] = '{24'h0D6400, 24'h3E8000, 24'h400000, 24'h080000,
                                    24'h000100, 24'h040000, 24'h004000, 24'h000040};

  int counters_expected [COUNTERS];

  // CLOCKS
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.7;    // ring edges drift across the core cycle

  real    core_period = 8.5;
  logic   core_clk = 1'b0;
  logic   ring_clk = 1'b0;
  longint core_count = 0;               // core edges so far
  longint ring_count = 0;               // ring edges so far

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.5;
    forever begin
      #(core_period / 2.0);
      core_count++;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_count++;
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // FAILURES
  int failures = 0;
  int failures_by_check [string];
  int printed_by_check [string];        // in the current sequence, eight at most
  bit checks_armed = 1'b0;
  bit run_done = 1'b0;

  function automatic void fail(string check, string message);
    if (run_done)
      return;
    failures++;
    if (!failures_by_check.exists(check))
      failures_by_check[check] = 0;
    failures_by_check[check]++;
    if (!printed_by_check.exists(check))
      printed_by_check[check] = 0;
    if (printed_by_check[check] < 8) begin
      printed_by_check[check]++;
      $display("FAIL %0.1f ns %s: %s", $realtime, check, message);
    end
  endfunction

  function automatic void finish_run();
    if (run_done)
      return;
    run_done = 1'b1;
    foreach (failures_by_check[check])
      $display("%s: %0d failures", check, failures_by_check[check]);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // BLOCK UNDER TEST
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic        chn_valid = 1'b0;
  logic [15:0] chn_i = 16'h0000;
  logic [15:0] chn_q = 16'h0000;
  logic        chn_sob = 1'b0;
  logic        chn_eob = 1'b0;
  logic        chn_pilot = 1'b0;
  logic        dec_valid;
  logic [19:0] dec_data;
  logic        dec_header;
  logic        dec_last;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;
  bit          idle_noise = 1'b1;       // random data and marks while chn_valid is low
  int          stim_position = -1;      // sample being presented

  `include "bdm_tb_cases.sv"
  `include "bdm_tb_output.sv"
  `include "bdm_tb_ring.sv"

  bdm_channel dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .chn_valid      (chn_valid),
    .chn_i          (chn_i),
    .chn_q          (chn_q),
    .chn_sob        (chn_sob),
    .chn_eob        (chn_eob),
    .chn_pilot      (chn_pilot),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_header     (dec_header),
    .dec_last       (dec_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // SAMPLE INPUT
  // Every input of the block is driven from a module process. Verilator does not update the
  // block's combinational logic when a class method writes its inputs, so the sequences only queue
  // what these processes drive.
  localparam int TAG_JUNK = -1;
  localparam int TAG_STRAY = -2;

  typedef struct {
    bit          valid;
    int          tag;                   // sample index in the case, or TAG_JUNK or TAG_STRAY
    logic [43:0] word;
  } input_slot_t;

  input_slot_t sample_queue [$];        // one entry for each core cycle
  longint      sample_edge [int];       // core edge that took each sample
  longint      samples_sent = 0;
  longint      stray_edge = 0;

  function automatic void idle_inputs();
    chn_valid = 1'b0;
    if (idle_noise) begin
      chn_i = 16'($urandom);
      chn_q = 16'($urandom);
      chn_sob = 1'($urandom);
      chn_eob = 1'($urandom);
      chn_pilot = 1'($urandom);
    end
  endfunction

  function automatic void present(logic [43:0] word);
    chn_valid = 1'b1;
    chn_pilot = word[34];
    chn_eob = word[33];
    chn_sob = word[32];
    chn_i = word[31:16];
    chn_q = word[15:0];
  endfunction

  function automatic void queue_slot(bit valid, int tag, logic [43:0] word);
    input_slot_t slot;
    slot.valid = valid;
    slot.tag = tag;
    slot.word = word;
    sample_queue.push_back(slot);
  endfunction

  // One sample every two cycles plus its gap. The gap after the last sample is left to the caller.
  function automatic void queue_samples(int first, int last);
    for (int index = first; index <= last; index++) begin
      queue_slot(1'b1, index, stim[index]);
      queue_slot(1'b0, 0, '0);
      if (index < last)
        repeat (int'(stim[index][43:36]))
          queue_slot(1'b0, 0, '0);
    end
  endfunction

  always @(negedge core_clk) begin
    input_slot_t slot;
    if (sample_queue.size() == 0)
      idle_inputs();
    else begin
      slot = sample_queue.pop_front();
      if (!slot.valid)
        idle_inputs();
      else begin
        present(slot.word);
        if (slot.tag >= 0) begin
          stim_position = slot.tag;
          samples_sent++;
          sample_edge[slot.tag] = core_count + 1;
        end else if (slot.tag == TAG_STRAY)
          stray_edge = core_count + 1;
      end
    end
  end

  `include "bdm_tb_resets.sv"
  `include "bdm_tb_sides.sv"

  // SEQUENCES
  // Every timed task lives in this class. Verilator copies a module task into each caller, and
  // the runs then grew into a single function of about 90,000 lines that took minutes to compile.
  class bench_sequences;
    `include "bdm_tb_steps.sv"
    `include "bdm_tb_runs.sv"
    `include "bdm_tb_drops.sv"
  endclass

  // RUN SELECTION
  initial begin
    string          test;
    int             seed;
    bench_sequences sequences;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    reset_registers();
    idle_inputs();
    foreach (counters_expected[n])
      counters_expected[n] = 0;
    if (!$value$plusargs("test=%s", test)) begin
      fail("setup", "no +test= given");
      finish_run();
    end
    #0;
    $display("run %s, seed %0d, core period %0.3f ns", test, seed, core_period);

    sequences = new;
    case (test)
      "workload": sequences.run_workload();
      "latency": sequences.run_latency();
      "ready": sequences.run_ready();
      "stall": sequences.run_stall();
      "ringcfg": sequences.run_ringcfg();
      "reset_core": sequences.run_reset_core();
      "reset_ring": sequences.run_reset_ring();
      "reset_both": sequences.run_reset_both();
      "reset_sweep": sequences.run_reset_sweep();
      "contention": sequences.run_contention();
      "edges": sequences.run_plain("edges", 1'b1);
      "errors": sequences.run_errors();
      default: fail("setup", $sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
