// Activity trace of the sdeq testbench

`timescale 1ns/1ps

module trace_tb;

  sdeq_tb bench ();

  // Tracing the bench's own dut stops Verilator 5.046 with an internal error
  // (V3Localize) on the bench's forked APB reads. A second instance of the
  // design, fed with the dut's inputs through these copies, is traced instead.
  // The copies are public so that Verilator keeps them as variables of this
  // module rather than aliases of the bench's.
  reg        clk          /*verilator public*/;
  reg        rst_n        /*verilator public*/;
  reg [31:0] a_tdata      /*verilator public*/;
  reg        a_tvalid     /*verilator public*/;
  reg [31:0] b_tdata      /*verilator public*/;
  reg        b_tvalid     /*verilator public*/;
  reg        pclk         /*verilator public*/;
  reg        presetn      /*verilator public*/;
  reg [11:0] apb_paddr    /*verilator public*/;
  reg        apb_psel     /*verilator public*/;
  reg        apb_penable  /*verilator public*/;
  reg        apb_pwrite   /*verilator public*/;
  reg [31:0] apb_pwdata   /*verilator public*/;

  always @* begin
    clk = bench.clk;
    rst_n = bench.rst_n;
    a_tdata = bench.a_tdata;
    a_tvalid = bench.a_tvalid;
    b_tdata = bench.b_tdata;
    b_tvalid = bench.b_tvalid;
    pclk = bench.pclk;
    presetn = bench.presetn;
    apb_paddr = bench.apb_paddr;
    apb_psel = bench.apb_psel;
    apb_penable = bench.apb_penable;
    apb_pwrite = bench.apb_pwrite;
    apb_pwdata = bench.apb_pwdata;
  end

  wire        s_axis_a_tready;
  wire        s_axis_b_tready;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [7:0]  scan_out;

  sdeq shadow (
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
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // count the cycles in which the traced copy and the dut disagree
  integer core_differences = 0;
  integer apb_differences = 0;

  always @(negedge clk)
    if ({s_axis_a_tready, s_axis_b_tready, m_axis_tdata, m_axis_tvalid, scan_out} !==
        {bench.s_axis_a_tready, bench.s_axis_b_tready, bench.m_axis_tdata, bench.m_axis_tvalid, bench.scan_out})
      core_differences = core_differences + 1;

  always @(negedge pclk)
    if ({apb_prdata, apb_pready, apb_pslverr} !== {bench.apb_prdata, bench.apb_pready, bench.apb_pslverr})
      apb_differences = apb_differences + 1;

  final
    $display("TRACE copy differs from dut in %0d clk and %0d pclk cycles", core_differences, apb_differences);

  // dump the copy, unless +nodump
  string vcd_file;

  initial begin
    if (!$test$plusargs("nodump")) begin
      if (!$value$plusargs("vcd=%s", vcd_file))
        vcd_file = "build/power/trace.vcd";
      $dumpfile(vcd_file);
      $dumpvars(0, shadow);
    end
  end

  // mark traffic, APB accesses and resets for the choice of windows
  always @(bench.a_tvalid or bench.b_tvalid)
    $display("TRACE tvalid %b%b %0.3f", bench.a_tvalid, bench.b_tvalid, $realtime);

  always @(posedge bench.apb_psel)
    $display("TRACE apb %0.3f", $realtime);

  always @(bench.rst_n or bench.presetn)
    $display("TRACE reset %b%b %0.3f", bench.rst_n, bench.presetn, $realtime);

endmodule
