// sdeq testbench

`timescale 1ns/1ps

module sdeq_tb;

  localparam STIM_WORDS  = 262144;
  localparam EXP_WORDS   = 65536;
  localparam MAX_ERRORS  = 4;
  localparam SLACK       = 4000;
  localparam CHECK_IDLE  = 8;
  localparam END_DRAIN   = 16;
  localparam PCLK_HALF   = 2.5;
  localparam PCLK_PHASE  = 1.7;
  localparam HOLD        = 0.1;

  localparam OP_END         = 0;
  localparam OP_BEAT        = 1;
  localparam OP_IDLE        = 2;
  localparam OP_APB_WRITE   = 3;
  localparam OP_APB_READ    = 4;
  localparam OP_CORE_RESET  = 5;
  localparam OP_APB_RESET   = 6;
  localparam OP_CHECK_COUNT = 7;
  localparam OP_WAIT_READY  = 8;
  localparam OP_MEASURE     = 9;

  // clocks and resets
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b1;
  reg presetn = 1'b1;
  reg test_mode = 1'b0;
  real period_ns = 1.111;
  real clk_rise_ns = -1.0;
  real pclk_rise_ns = -1.0;
  integer period_ps;

  // stimulus
  reg [31:0] a_tdata = 32'd0;
  reg        a_tvalid = 1'b0;
  reg [31:0] b_tdata = 32'd0;
  reg        b_tvalid = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg        apb_psel = 1'b0;
  reg        apb_penable = 1'b0;
  reg        apb_pwrite = 1'b0;
  reg [31:0] apb_pwdata = 32'd0;

  wire        s_axis_a_tready;
  wire        s_axis_b_tready;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [7:0]  scan_out;

  sdeq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_a_tdata  (a_tdata),
    .s_axis_a_tvalid (a_tvalid),
    .s_axis_a_tready (s_axis_a_tready),
    .s_axis_b_tdata  (b_tdata),
    .s_axis_b_tvalid (b_tvalid),
    .s_axis_b_tready (s_axis_b_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // case files
  string     test_name;
  string     stim_file;
  string     exp_file;
  reg [128:0] stim_words [0:STIM_WORDS-1];
  reg [32:0]  expected [0:EXP_WORDS-1];
  reg         wide_format;
  integer     command_count;
  integer     total_beats;

  // run state
  integer clk_cycles = 0;
  integer symbols = 0;
  integer beats = 0;
  integer matched = 0;
  integer errors = 0;
  integer commands_done = 0;
  integer deadline = SLACK;
  integer current_index = -1;
  reg [31:0] current_op = 32'hffffffff;
  reg     running = 1'b0;
  reg     finished = 1'b0;
  reg     presenting = 1'b0;
  reg     apb_busy = 1'b0;
  integer apb_starts = 0;
  reg [11:0] reset_read_address = 12'd0;
  integer reset_read_index = 0;
  integer window_cycles = 0;
  integer window_symbols = 0;
  reg     window_open = 1'b0;

  // samples taken mid-cycle
  reg        tready_seen = 1'b0;
  reg        pready_seen = 1'b0;
  reg        pslverr_seen = 1'b0;
  reg [31:0] prdata_seen = 32'd0;
  reg [31:0] last_tdata = 32'd0;
  reg        tdata_known = 1'b0;
  reg        core_acted = 1'b0;
  reg        apb_acted = 1'b0;
  integer    rst_low_edges = 0;
  integer    preset_low_edges = 0;
  integer    preset_high_edges = 0;

  // Through its synchronizer a reset reaches the registers on the third
  // clock edge after the pin falls. In test mode the bypass takes it there
  // on the first edge.
  integer    reset_edges = 3;

  // core clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) * 0.001);
      clk_rise_ns = $realtime;
      clk = 1'b1;
      #((period_ps / 2) * 0.001);
      clk = 1'b0;
    end
  end

  // APB clock, offset from the core clock
  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk_rise_ns = $realtime;
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // reset age counters
  always @(posedge clk)
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;

  always @(posedge pclk) begin
    preset_low_edges <= presetn ? 0 : preset_low_edges + 1;
    preset_high_edges <= !presetn ? 0 : (preset_high_edges < 1000 ? preset_high_edges + 1 : preset_high_edges);
  end

  function [8*12-1:0] op_name(input [31:0] op);
    case (op)
      OP_END:         op_name = "END";
      OP_BEAT:        op_name = "BEAT";
      OP_IDLE:        op_name = "IDLE";
      OP_APB_WRITE:   op_name = "APB_WRITE";
      OP_APB_READ:    op_name = "APB_READ";
      OP_CORE_RESET:  op_name = "CORE_RESET";
      OP_APB_RESET:   op_name = "APB_RESET";
      OP_CHECK_COUNT: op_name = "CHECK_COUNT";
      OP_WAIT_READY:  op_name = "WAIT_READY";
      OP_MEASURE:     op_name = "MEASURE";
      default:        op_name = "?";
    endcase
  endfunction

  task stop_run(input pass);
    begin
      if (!finished) begin
        finished = 1'b1;
        $display("sdeq_tb: %0s: %0d of %0d beats matched, %0d commands, %0d clk cycles, %0d errors",
                 test_name, matched, total_beats < 0 ? 0 : total_beats, commands_done, clk_cycles, errors);
        if (pass)
          $display("BENCH PASS");
        else
          $display("BENCH FAIL");
        $finish(0);
      end
    end
  endtask

  task count_error;
    begin
      errors = errors + 1;
      if (errors >= MAX_ERRORS) begin
        $display("sdeq_tb: stopping after %0d errors", errors);
        stop_run(1'b0);
      end
    end
  endtask

  // Outputs are sampled at the falling edge, where they are settled whatever
  // order the simulator runs the rising-edge processes in.
  always @(negedge clk) begin
    clk_cycles = clk_cycles + 1;
    tready_seen = s_axis_a_tready;
    if (tready_seen === 1'b1 && (a_tvalid || b_tvalid))
      symbols = symbols + 1;
    if (rst_low_edges >= reset_edges)
      core_acted = 1'b1;

    if (core_acted && !finished) begin
      if ((m_axis_tvalid ^ s_axis_a_tready ^ s_axis_b_tready) === 1'bx) begin
        $display("sdeq_tb: ERROR at %0t: X/Z on m_axis_tvalid %b, s_axis_a_tready %b, s_axis_b_tready %b",
                 $realtime, m_axis_tvalid, s_axis_a_tready, s_axis_b_tready);
        count_error;
      end else if (s_axis_a_tready !== s_axis_b_tready) begin
        $display("sdeq_tb: ERROR at %0t: s_axis_a_tready %b differs from s_axis_b_tready %b",
                 $realtime, s_axis_a_tready, s_axis_b_tready);
        count_error;
      end

      if (!rst_n && rst_low_edges >= reset_edges &&
          (m_axis_tvalid !== 1'b0 || s_axis_a_tready !== 1'b0 || s_axis_b_tready !== 1'b0 ||
           m_axis_tdata !== 32'd0)) begin
        $display("sdeq_tb: ERROR at %0t: core reset cycle %0d: m_axis_tvalid %b, m_axis_tdata %h, tready %b/%b",
                 $realtime, rst_low_edges, m_axis_tvalid, m_axis_tdata, s_axis_a_tready, s_axis_b_tready);
        count_error;
      end

      if (m_axis_tvalid === 1'b1) begin
        if (beats >= total_beats) begin
          $display("sdeq_tb: ERROR at %0t: extra beat %0d, received %h, the case has %0d beats",
                   $realtime, beats, m_axis_tdata, total_beats);
          count_error;
        end else if (m_axis_tdata !== expected[beats][31:0]) begin
          $display("sdeq_tb: ERROR at %0t: beat %0d expected %h, received %h",
                   $realtime, beats, expected[beats][31:0], m_axis_tdata);
          count_error;
        end else begin
          matched = matched + 1;
        end
        beats = beats + 1;
      end else if (m_axis_tvalid === 1'b0 && rst_n && tdata_known && m_axis_tdata !== last_tdata) begin
        $display("sdeq_tb: ERROR at %0t: m_axis_tdata changed from %h to %h without a beat",
                 $realtime, last_tdata, m_axis_tdata);
        count_error;
      end
      last_tdata = m_axis_tdata;
      tdata_known = 1'b1;
    end

    if (running && !finished && clk_cycles > deadline) begin
      if (current_index < 0)
        $display("sdeq_tb: ERROR at %0t: watchdog, tready still low %0d clk cycles into power-up",
                 $realtime, SLACK);
      else
        $display("sdeq_tb: ERROR at %0t: watchdog, command %0d (%0s) still running %0d clk cycles past its length",
                 $realtime, current_index, op_name(current_op), SLACK);
      errors = errors + 1;
      stop_run(1'b0);
    end
  end

  // check APB outputs
  always @(negedge pclk) begin
    pready_seen = apb_pready;
    pslverr_seen = apb_pslverr;
    prdata_seen = apb_prdata;
    if (preset_low_edges >= reset_edges)
      apb_acted = 1'b1;

    if (apb_acted && !finished) begin
      if ((apb_pready ^ apb_pslverr) === 1'bx) begin
        $display("sdeq_tb: ERROR at %0t: X/Z on apb_pready %b, apb_pslverr %b",
                 $realtime, apb_pready, apb_pslverr);
        count_error;
      end
      if (!presetn && preset_low_edges >= reset_edges && apb_pready !== 1'b0) begin
        $display("sdeq_tb: ERROR at %0t: apb_pready %b in APB reset cycle %0d",
                 $realtime, apb_pready, preset_low_edges);
        count_error;
      end
    end
  end

  // Inputs change HOLD after the rising edge. Verilator can let the design see
  // a nonblocking write made on the same edge by a process that the edge woke.
  task automatic clk_edge;
    begin
      @(posedge clk);
      #(HOLD);
    end
  endtask

  task automatic pclk_edge;
    begin
      @(posedge pclk);
      #(HOLD);
    end
  endtask

  // stay put when already just after a rising edge
  task automatic to_clk;
    begin
      if ($realtime - clk_rise_ns - HOLD > 0.0005 || $realtime - clk_rise_ns - HOLD < -0.0005)
        clk_edge;
    end
  endtask

  task automatic to_pclk;
    begin
      if ($realtime - pclk_rise_ns - HOLD > 0.0005 || $realtime - pclk_rise_ns - HOLD < -0.0005)
        pclk_edge;
    end
  endtask

  task arm(input integer length);
    begin
      deadline = clk_cycles + length + SLACK;
    end
  endtask

  task stop_beats;
    begin
      if (presenting) begin
        to_clk;
        a_tvalid = 1'b0;
        b_tvalid = 1'b0;
        presenting = 1'b0;
      end
    end
  endtask

  task automatic apb_transfer(input write, input [11:0] address, input [31:0] wdata,
                              input [31:0] flags, input [31:0] expect_data, input integer index);
    integer waits;
    reg     no_waits;
    begin
      to_pclk;

      // drive the setup phase
      no_waits = presetn && preset_high_edges >= 8 && (write || address[11:2] < 10'd8);
      apb_paddr = address;
      apb_pwrite = write;
      apb_pwdata = write ? wdata : 32'd0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_starts = apb_starts + 1;

      // hold the access phase until pready
      pclk_edge;
      apb_penable = 1'b1;
      waits = 0;
      pclk_edge;
      while (pready_seen !== 1'b1) begin
        waits = waits + 1;
        pclk_edge;
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;

      // check the response
      if (pslverr_seen !== flags[0]) begin
        $display("sdeq_tb: ERROR at %0t: command %0d, %0s 0x%03h: pslverr %b, expected %b",
                 $realtime, index, write ? "write" : "read", address, pslverr_seen, flags[0]);
        count_error;
      end else if (!write && flags[1] && prdata_seen !== expect_data) begin
        $display("sdeq_tb: ERROR at %0t: command %0d, read 0x%03h: prdata %h, expected %h",
                 $realtime, index, address, prdata_seen, expect_data);
        count_error;
      end
      if (!write && pslverr_seen === 1'b1 && prdata_seen !== 32'd0) begin
        $display("sdeq_tb: ERROR at %0t: command %0d, read 0x%03h: prdata %h with pslverr",
                 $realtime, index, address, prdata_seen);
        count_error;
      end
      if (no_waits && waits != 0) begin
        $display("sdeq_tb: ERROR at %0t: command %0d, %0s 0x%03h took %0d wait states",
                 $realtime, index, write ? "write" : "read", address, waits);
        count_error;
      end
    end
  endtask

  // read a core register across a core reset
  task automatic reset_read;
    begin
      apb_transfer(1'b0, reset_read_address, 32'd0, 32'd1, 32'd0, reset_read_index);
      apb_busy = 1'b0;
    end
  endtask

  function [127:0] command_at(input integer index);
    begin
      if (wide_format)
        command_at = stim_words[index][127:0];
      else
        command_at = {stim_words[4*index][31:0], stim_words[4*index+1][31:0],
                      stim_words[4*index+2][31:0], stim_words[4*index+3][31:0]};
    end
  endfunction

  task load_case;
    integer i;
    integer entries;
    integer expected_count;
    reg [127:0] command;
    begin
      if (!$value$plusargs("test=%s", test_name))
        test_name = "";
      stim_file = {"tests/cases/", test_name, ".stim"};
      exp_file = {"tests/cases/", test_name, ".exp"};
      $display("sdeq_tb: case %0s, clk %0.3f ns, pclk %0.1f ns, test_mode %b", test_name, period_ns,
               2.0 * PCLK_HALF, test_mode);

      // mark every word unloaded, then read both files
      for (i = 0; i < STIM_WORDS; i = i + 1)
        stim_words[i] = {1'b1, 128'd0};
      for (i = 0; i < EXP_WORDS; i = i + 1)
        expected[i] = {1'b1, 32'd0};
      $readmemh(stim_file, stim_words);
      $readmemh(exp_file, expected);

      // a word wider than 32 bits means one command a word
      entries = 0;
      wide_format = 1'b0;
      while (entries < STIM_WORDS && !stim_words[entries][128]) begin
        if (stim_words[entries][127:32] != 96'd0)
          wide_format = 1'b1;
        entries = entries + 1;
      end
      command_count = wide_format ? entries : entries / 4;

      // take the beat count from END
      total_beats = -1;
      for (i = 0; i < command_count && total_beats < 0; i = i + 1) begin
        command = command_at(i);
        if (command[127:96] == OP_END)
          total_beats = command[95:64];
      end
      expected_count = 0;
      while (expected_count < EXP_WORDS && !expected[expected_count][32])
        expected_count = expected_count + 1;

      if (test_name == "") begin
        $display("sdeq_tb: ERROR: no +test=NAME");
        stop_run(1'b0);
      end else if (entries == 0) begin
        $display("sdeq_tb: ERROR: cannot read %0s", stim_file);
        stop_run(1'b0);
      end else if (!wide_format && entries % 4 != 0) begin
        $display("sdeq_tb: ERROR: %0s holds %0d words, not four a command", stim_file, entries);
        stop_run(1'b0);
      end else if (total_beats < 0) begin
        $display("sdeq_tb: ERROR: %0s has no END", stim_file);
        stop_run(1'b0);
      end else if (expected_count != total_beats) begin
        $display("sdeq_tb: ERROR: %0s holds %0d words, END expects %0d beats",
                 exp_file, expected_count, total_beats);
        stop_run(1'b0);
      end else begin
        $display("sdeq_tb: %0d commands (%0s), %0d expected beats", command_count,
                 wide_format ? "one word each" : "four words each", total_beats);
      end
    end
  endtask

  task power_up;
    begin
      running = 1'b1;
      deadline = SLACK;

      // give both resets a falling edge so that asynchronous clears act
      #(HOLD);
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (8) pclk_edge;
      presetn = 1'b1;
      repeat (8) clk_edge;
      rst_n = 1'b1;
      $display("sdeq_tb: resets released at %0t", $realtime);
      clk_edge;
      while (tready_seen !== 1'b1)
        clk_edge;
      $display("sdeq_tb: tready high at %0t, clk cycle %0d", $realtime, clk_cycles);
    end
  endtask

  task run_command(input integer index, input [127:0] command);
    reg [31:0] op;
    reg [31:0] arg;
    reg [31:0] x;
    reg [31:0] y;
    integer i;
    integer length;
    integer started;
    real ratio;
    begin
      op = command[127:96];
      arg = command[95:64];
      x = command[63:32];
      y = command[31:0];
      wait (!finished);
      current_index = index;
      current_op = op;

      case (op)
        OP_BEAT: begin
          arm(0);
          to_clk;
          a_tdata = x;
          b_tdata = y;
          a_tvalid = arg[0];
          b_tvalid = arg[1];
          presenting = 1'b1;
          clk_edge;
          while (tready_seen !== 1'b1)
            clk_edge;
        end

        OP_IDLE: begin
          arm(arg);
          stop_beats;
          to_clk;
          repeat (arg) clk_edge;
        end

        OP_APB_WRITE, OP_APB_READ: begin
          arm(0);
          stop_beats;
          wait (!apb_busy);
          apb_busy = 1'b1;
          apb_transfer(op == OP_APB_WRITE, x[11:0], y, arg, y, index);
          apb_busy = 1'b0;
        end

        OP_CORE_RESET: begin
          length = {16'd0, arg[15:0]};
          arm(length);
          stop_beats;
          if (arg[16] && arg[17]) begin
            $display("sdeq_tb: ERROR: command %0d asks for two reads in one core reset", index);
            count_error;
          end

          // the read at the start goes out first, so that it is in flight when rst_n falls
          if (arg[17:16] != 2'b00) begin
            wait (!apb_busy);
            apb_busy = 1'b1;
            reset_read_address = x[11:0];
            reset_read_index = index;
          end
          if (arg[16]) begin
            started = apb_starts;
            fork
              reset_read;
            join_none
            wait (apb_starts != started);
          end
          to_clk;
          rst_n = 1'b0;
          if (arg[16])
            $display("sdeq_tb: core reset for %0d clk cycles at %0t, read of 0x%03h at the start",
                     length, $realtime, x[11:0]);
          else if (arg[17])
            $display("sdeq_tb: core reset for %0d clk cycles at %0t, read of 0x%03h halfway",
                     length, $realtime, x[11:0]);
          else
            $display("sdeq_tb: core reset for %0d clk cycles at %0t", length, $realtime);
          if (arg[17] && length / 2 == 0) begin
            fork
              reset_read;
            join_none
          end
          for (i = 1; i <= length; i = i + 1) begin
            clk_edge;
            if (arg[17] && i == length / 2) begin
              fork
                reset_read;
              join_none
            end
          end
          rst_n = 1'b1;
        end

        OP_APB_RESET: begin
          arm($rtoi(arg * 2.0 * PCLK_HALF / period_ns) + 2);
          stop_beats;
          wait (!apb_busy);
          to_pclk;
          presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          $display("sdeq_tb: APB reset for %0d pclk cycles at %0t", arg, $realtime);
          repeat (arg) pclk_edge;
          presetn = 1'b1;
        end

        OP_CHECK_COUNT: begin
          arm(CHECK_IDLE);
          stop_beats;
          to_clk;
          repeat (CHECK_IDLE) clk_edge;
          if (beats != arg) begin
            $display("sdeq_tb: ERROR at %0t: command %0d, %0d beats arrived, expected %0d",
                     $realtime, index, beats, arg);
            count_error;
          end else begin
            $display("sdeq_tb: check_count %0d beats at %0t", beats, $realtime);
          end
        end

        OP_WAIT_READY: begin
          arm(0);
          stop_beats;
          to_clk;
          while (tready_seen !== 1'b1)
            clk_edge;
        end

        OP_MEASURE: begin
          to_clk;
          if (arg == 1) begin
            window_cycles = clk_cycles;
            window_symbols = symbols;
            window_open = 1'b1;
            $display("FIGURE measure_start_ns %0.3f", $realtime);
          end else if (arg == 0 && window_open) begin
            window_open = 1'b0;
            window_cycles = clk_cycles - window_cycles;
            window_symbols = symbols - window_symbols;
            ratio = window_cycles > 0 ? 1.0 * window_symbols / window_cycles : 0.0;
            $display("sdeq_tb: %0d symbols in %0d clk cycles", window_symbols, window_cycles);
            $display("FIGURE measure_end_ns %0.3f", $realtime);
            $display("FIGURE symbols_per_cycle %0.4f", ratio);
          end else begin
            $display("sdeq_tb: ERROR: command %0d, MEASURE %0d out of order", index, arg);
            count_error;
          end
        end

        OP_END: begin
          arm(CHECK_IDLE + END_DRAIN);
          stop_beats;
          to_clk;
          repeat (CHECK_IDLE) clk_edge;
          wait (!apb_busy);
          if (beats < arg) begin
            $display("sdeq_tb: ERROR at %0t: missing beat %0d, expected %h, only %0d of %0d beats arrived",
                     $realtime, beats, expected[beats][31:0], beats, arg);
            count_error;
          end
          repeat (END_DRAIN) clk_edge;
          commands_done = commands_done + 1;
          $display("FIGURE cycles %0d", clk_cycles);
          stop_run(errors == 0);
        end

        default: begin
          $display("sdeq_tb: ERROR: command %0d has unknown op %0d", index, op);
          errors = errors + 1;
          stop_run(1'b0);
        end
      endcase
      commands_done = commands_done + 1;
    end
  endtask

  // run the case
  integer command_index;
  integer mode_value;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;

    // hold test_mode for the whole run, as on a tester
    if ($value$plusargs("test_mode=%d", mode_value)) begin
      test_mode = mode_value[0];
      reset_edges = mode_value[0] ? 1 : 3;
    end
    load_case;
    wait (!finished);
    power_up;
    for (command_index = 0; command_index < command_count; command_index = command_index + 1)
      run_command(command_index, command_at(command_index));
    wait (!finished);
    $display("sdeq_tb: ERROR: commands ran out before END");
    errors = errors + 1;
    stop_run(1'b0);
  end

endmodule
