// ============================================================================
// stripe_done_cases.sv    stripe done cases, self-checking
// ============================================================================

`timescale 1ns / 1ps

module pansharp_stripe_done_tb #(
  // band lanes of the design, set by tb/stripe_done_lanes2.sv
  parameter int LANES = 4
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  WIDTH         = 256;
  localparam int  MS_WIDTH      = 64;
  localparam int  MAX_WORDS     = 32768;
  localparam int  MAX_STRIPES   = 8;
  localparam real PCLK_PHASE    = 3.1;
  localparam real DRIVE_DELAY   = 1.0;
  localparam real CONTROL_DELAY = 2.0;
  localparam int  EVENT_PCLKS   = 150;
  localparam int  RESET_PCLKS   = 12;
  localparam int  STATUS_PCLKS  = 8;
  localparam int  HOLD_CYCLES   = 120;
  localparam int  BURST_READS   = 60;

  // clk (8.7 ns) and pclk (20 ns) repeat their phase every 200 and 87
  // cycles. Their rising edges never meet: they stay at least 50 ps apart.
  localparam real CLK_HALF      = 4.35;
  localparam real PCLK_HALF     = 10.0;
  localparam real PHASE_SPAN    = 1740.0;

  // register offsets
  localparam logic [11:0] CTRL           = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] GAIN_LIMIT     = 12'h014;
  localparam logic [11:0] VAR_FLOOR      = 12'h018;
  localparam logic [11:0] DEFAULT_GAIN   = 12'h01C;
  localparam logic [11:0] SNAPSHOT_COUNT = 12'h020;
  localparam logic [11:0] STRIPE_COUNT   = 12'h024;

  // STATUS and IRQ_STATUS bits
  localparam int CORE_IN_RESET  = 0;
  localparam int BUSY           = 1;
  localparam int COMMIT_PENDING = 2;
  localparam int STRIPE_DONE    = 0;
  localparam int CORE_RESET     = 2;

  localparam logic [31:0] RESET_GAIN_LIMIT   = 32'h0000_4000;
  localparam logic [31:0] RESET_VAR_FLOOR    = 32'h0000_0040;
  localparam logic [31:0] RESET_DEFAULT_GAIN = 32'h0000_1000;

  // output bits of each pass with two lanes, markers included
  localparam logic [49:0] FIRST_PASS_BITS  = 50'h3_0000_00FF_FFFF;
  localparam logic [49:0] SECOND_PASS_BITS = 50'h3_FFFF_FF00_0000;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic        rst_n   = 1'b1;
  logic        presetn = 1'b1;

  logic        pan_valid = 1'b0;
  wire         pan_ready;
  logic [11:0] pan_data  = '0;
  logic        pan_eol   = 1'b0;
  logic        pan_eos   = 1'b0;

  logic        ms_valid = 1'b0;
  wire         ms_ready;
  logic [47:0] ms_data  = '0;

  wire         out_valid;
  logic        out_ready = 1'b1;
  wire  [47:0] out_data;
  wire         out_eol;
  wire         out_eos;

  logic [11:0] paddr   = '0;
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [31:0] pwdata  = '0;
  logic [3:0]  pstrb   = '0;
  logic [2:0]  pprot   = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [8:0]  scan_in   = '0;
  wire  [8:0]  scan_out;

  pansharp #(
    .LANES (LANES)
  ) dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .pan_valid (pan_valid),
    .pan_ready (pan_ready),
    .pan_data  (pan_data),
    .pan_eol   (pan_eol),
    .pan_eos   (pan_eos),
    .ms_valid  (ms_valid),
    .ms_ready  (ms_ready),
    .ms_data   (ms_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_eol   (out_eol),
    .out_eos   (out_eos),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .pprot     (pprot),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  string test_name    = "";
  int    failures     = 0;
  int    max_failures = 1;

  function automatic void fail(string message);
    $display("CASE FAIL: %s (at %0.1f ns)", message, $realtime);
    failures++;
    if (failures >= max_failures)
      $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edge counts are updated after the edge, so a process woken by an edge
  // reads the count of the edges before it.
  int clk_count  = 0;
  int pclk_count = 0;

  initial
    forever #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  always @(posedge clk)
    clk_count <= clk_count + 1;

  always @(posedge pclk)
    pclk_count <= pclk_count + 1;

  task automatic pclk_wait(int count);
    repeat (count) @(posedge pclk);
    #(CONTROL_DELAY);
  endtask

  // the first clk edge after the next multiple of the phase span
  task automatic align_phase();
    #($ceil(($realtime + 100.0) / PHASE_SPAN) * PHASE_SPAN - $realtime);
    @(posedge clk);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  string       case_root = "tests/cases";
  logic [31:0] count_words  [3];
  logic [79:0] stripe_words [MAX_STRIPES];
  logic [15:0] pan_words    [MAX_WORDS];
  logic [47:0] ms_words     [MAX_WORDS];
  logic [49:0] out_words    [MAX_WORDS];
  logic [49:0] alt_words    [MAX_WORDS];

  int stripe_total  = 0;
  int stripe_pixels = 0;
  int stripe_ms     = 0;
  int unit_total    = 0;

  function automatic bit readable(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Every stripe of a case must have the same height. With two lanes each
  // stripe is offered as two units, its first and its second pass.
  task automatic load_case(string name, bit alternative);
    string folder = {case_root, "/", name, "/"};
    int    pan_total;
    int    ms_total;
    int    height;

    foreach (count_words[index])
      count_words[index] = 'x;
    if (!readable({folder, "count.hex"})) begin
      fail($sformatf("cannot open %scount.hex", folder));
      return;
    end
    $readmemh({folder, "count.hex"}, count_words);
    if ($isunknown({count_words[0], count_words[1], count_words[2]})) begin
      fail($sformatf("%scount.hex holds fewer than three counts", folder));
      return;
    end
    stripe_total = int'(count_words[0]);
    pan_total    = int'(count_words[1]);
    ms_total     = int'(count_words[2]);
    if (stripe_total < 1 || stripe_total > MAX_STRIPES || pan_total > MAX_WORDS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end

    $readmemh({folder, "stripes.hex"}, stripe_words, 0, stripe_total - 1);
    height = int'(stripe_words[0][79:64]);
    for (int stripe = 0; stripe < stripe_total; stripe++)
      if (int'(stripe_words[stripe][79:64]) != height) begin
        fail($sformatf("case %s has stripes of different heights", name));
        return;
      end
    stripe_pixels = WIDTH * height;
    stripe_ms     = MS_WIDTH * height / 4;
    if (pan_total != stripe_total * stripe_pixels || ms_total != stripe_total * stripe_ms) begin
      fail($sformatf("case %s: count.hex disagrees with the stripe heights", name));
      return;
    end

    $readmemh({folder, "pan.hex"}, pan_words, 0, pan_total - 1);
    $readmemh({folder, "ms.hex"}, ms_words, 0, ms_total - 1);
    $readmemh({folder, "out.hex"}, out_words, 0, pan_total - 1);
    if (alternative) begin
      if (!readable({folder, "out_alt.hex"})) begin
        fail($sformatf("case %s has no second register set", name));
        return;
      end
      $readmemh({folder, "out_alt.hex"}, alt_words, 0, pan_total - 1);
    end
    if ($isunknown({pan_words[pan_total - 1], ms_words[ms_total - 1], out_words[pan_total - 1]})) begin
      fail($sformatf("case %s: a pixel file is shorter than count.hex", name));
      return;
    end

    unit_total = LANES == 2 ? 2 * stripe_total : stripe_total;
    $display("case %s: %0d stripes of %0d lines, %0d units with %0d lanes", name, stripe_total,
             height, unit_total, LANES);
  endtask

  function automatic int unit_stripe(int unit);
    return LANES == 2 ? unit / 2 : unit;
  endfunction

  // with two lanes a stripe is done at the end of its second pass
  function automatic bit final_pass(int unit);
    return LANES != 2 || unit % 2 == 1;
  endfunction

  // ==========================================================================
  // Streams
  // ==========================================================================

  // Pan and MS are counted over the units in order. Units whose outputs come
  // from register set B are marked in unit_alternative.
  bit  checks_on     = 1'b0;
  bit  sources_on    = 1'b0;
  bit  stream_open   = 1'b0;
  int  pan_next      = 0;
  int  pan_limit     = 0;
  int  ms_next       = 0;
  int  ms_limit      = 0;
  int  out_unit      = 0;
  int  out_index     = 0;
  bit  unit_alternative [2 * MAX_STRIPES];

  // the sink stops at the last output of hold_unit while it is set
  int  hold_unit     = -1;

  // last output of the stream's final pass: its presentation to a stopped
  // sink, and the clk edge, pclk count and time of its acceptance
  int  held_edge     = -1;
  int  accept_edge   = -1;
  int  accept_pclk   = -1;
  real accept_time   = -1.0;
  int  units_checked = 0;

  function automatic logic [49:0] expected_word(int unit, int index);
    int          stored = unit_stripe(unit) * stripe_pixels + index;
    logic [49:0] word   = unit_alternative[unit] ? alt_words[stored] : out_words[stored];
    if (LANES == 2)
      word &= unit % 2 == 0 ? FIRST_PASS_BITS : SECOND_PASS_BITS;
    return word;
  endfunction

  function automatic void open_units(int first, int last);
    pan_next    = first * stripe_pixels;
    pan_limit   = (last + 1) * stripe_pixels;
    ms_next     = first * stripe_ms;
    ms_limit    = (last + 1) * stripe_ms;
    out_unit    = first;
    out_index   = 0;
    held_edge   = -1;
    accept_edge = -1;
    accept_pclk = -1;
    accept_time = -1.0;
    stream_open = 1'b1;
  endfunction

  // sources, each holding its word until it is taken
  always begin
    @(posedge clk);
    if (pan_valid && pan_ready)
      pan_next++;
    if (ms_valid && ms_ready)
      ms_next++;
    #(DRIVE_DELAY);
    if (sources_on && rst_n && pan_next < pan_limit) begin
      logic [15:0] word;
      word      = pan_words[unit_stripe(pan_next / stripe_pixels) * stripe_pixels + pan_next % stripe_pixels];
      pan_valid = 1'b1;
      pan_data  = word[11:0];
      pan_eol   = word[12];
      pan_eos   = word[13];
    end else begin
      pan_valid = 1'b0;
    end
    if (sources_on && rst_n && ms_next < ms_limit) begin
      ms_valid = 1'b1;
      ms_data  = ms_words[unit_stripe(ms_next / stripe_ms) * stripe_ms + ms_next % stripe_ms];
    end else begin
      ms_valid = 1'b0;
    end
  end

  // sink and output checks
  always begin
    @(posedge clk);
    if (checks_on)
      output_checks();
    #(DRIVE_DELAY);
    out_ready = !(hold_unit >= 0 && out_unit == hold_unit && out_index == stripe_pixels - 1);
  end

  bit          output_held = 1'b0;
  logic [49:0] held_word   = '0;

  function automatic string describe(logic [49:0] word);
    return $sformatf("%03h %03h %03h %03h eol %0b eos %0b", word[47:36], word[35:24], word[23:12],
                     word[11:0], word[48], word[49]);
  endfunction

  function automatic void output_checks();
    logic [49:0] word = {out_eos, out_eol, out_data};

    if (rst_n !== 1'b1) begin
      if (out_valid !== 1'b0)
        fail("out_valid high in core reset");
      output_held = 1'b0;
      return;
    end
    if ($isunknown({out_valid, pan_ready, ms_ready}))
      fail("out_valid or a ready is unknown");

    // an offered output holds until it is taken
    if (output_held && (out_valid !== 1'b1 || word !== held_word))
      fail($sformatf("held output %s dropped or changed, out_valid %0b, word %s", describe(held_word),
                     out_valid, describe(word)));
    output_held = out_valid && !out_ready;
    held_word   = word;

    if (!out_valid)
      return;
    if (!stream_open || out_unit >= unit_total) begin
      fail("out_valid high with no output due");
      return;
    end
    if (!out_ready) begin
      if (out_unit == hold_unit && out_index == stripe_pixels - 1 && held_edge < 0)
        held_edge = clk_count + 1;
      return;
    end

    if (word !== expected_word(out_unit, out_index))
      fail($sformatf("unit %0d output %0d (line %0d, column %0d): got %s, expected %s", out_unit,
                     out_index, out_index / WIDTH, out_index % WIDTH, describe(word),
                     describe(expected_word(out_unit, out_index))));
    if (out_index < stripe_pixels - 1) begin
      out_index++;
      return;
    end
    if (final_pass(out_unit)) begin
      accept_edge = clk_count + 1;
      accept_pclk = pclk_count;
      accept_time = $realtime;
    end
    units_checked++;
    out_unit++;
    out_index = 0;
  endfunction

  // ==========================================================================
  // irq
  // ==========================================================================

  // irq_quiet forbids irq, irq_watch records the first pclk cycle in which
  // it is high and the time at which it rose
  bit    irq_quiet  = 1'b0;
  string quiet_why  = "";
  bit    irq_watch  = 1'b0;
  int    irq_cycle  = -1;
  real   irq_time   = -1.0;

  always @(posedge pclk) begin
    if (checks_on && presetn && $isunknown({irq, pready}))
      fail("irq or pready unknown");
    if (checks_on && irq_quiet && irq === 1'b1)
      fail($sformatf("irq high %s", quiet_why));
    if (irq_watch && irq === 1'b1 && irq_cycle < 0)
      irq_cycle = pclk_count;
  end

  always @(posedge irq)
    if (irq_watch && irq_time < 0.0)
      irq_time = $realtime;

  function automatic void watch_irq();
    irq_watch = 1'b1;
    irq_cycle = -1;
    irq_time  = -1.0;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  // one transfer, from the next pclk edge; only one process uses the bus
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits = 0;

    @(posedge pclk);
    #(DRIVE_DELAY);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'h0;
    pstrb   = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      if (++waits > 4) begin
        fail($sformatf("pready low in the access phase at 0x%03h", address));
        break;
      end
    end
    read_data = prdata;
    if (pslverr !== 1'b0)
      fail($sformatf("pslverr %0b at 0x%03h", pslverr, address));
    #(DRIVE_DELAY);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: offset 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what,
                     address, data, expected, mask));
  endtask

  task automatic read_count(output int count);
    logic [31:0] data;
    read_register(STRIPE_COUNT, data);
    count = int'(data[15:0]);
  endtask

  // Back-to-back reads of one register, each access phase straight after
  // the last, from an edge whose number has the given parity counted from
  // base. burst_cycle holds the pclk cycle of each access phase.
  int          burst_total = 0;
  int          burst_cycle [BURST_READS];
  logic [31:0] burst_data  [BURST_READS];
  bit          burst_done  = 1'b0;

  task automatic read_burst(input logic [11:0] address, input int base, input int parity);
    burst_total = 0;
    burst_done  = 1'b0;
    @(posedge pclk);
    while ((pclk_count + 1 - base) % 2 != parity)
      @(posedge pclk);
    #(DRIVE_DELAY);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = address;
    pstrb   = 4'h0;
    for (int read = 0; read < BURST_READS; read++) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
      penable = 1'b1;
      @(posedge pclk);
      if (pready !== 1'b1 || pslverr !== 1'b0)
        fail($sformatf("read of 0x%03h not completed at once", address));
      burst_cycle[read] = pclk_count;
      burst_data[read]  = prdata;
      burst_total++;
      #(DRIVE_DELAY);
      penable = 1'b0;
    end
    psel       = 1'b0;
    burst_done = 1'b1;
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  // The core leaves the power-on reset first, so no CORE_RESET is recorded.
  task automatic power_on();
    #0.5;
    rst_n   = 1'b0;
    presetn = 1'b0;
    checks_on = 1'b1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    #1000;
    @(negedge pclk);
    presetn = 1'b1;
    pclk_wait(STATUS_PCLKS);
    expect_register(IRQ_STATUS, 32'h7, 32'h0, "after power-on");
  endtask

  task automatic commit_set(int stripe);
    logic [79:0] word = stripe_words[stripe];
    write_register(GAIN_LIMIT, {16'h0, word[63:48]});
    write_register(VAR_FLOOR, word[47:16]);
    write_register(DEFAULT_GAIN, {16'h0, word[15:0]});
    write_register(CTRL, 32'h1);
    expect_register(STATUS, 32'h1 << COMMIT_PENDING, 32'h0, "after a commit with the block idle");
  endtask

  // rst_n asserted now, with both sources stopped, and held while STATUS and
  // IRQ_STATUS show the core reset
  task automatic core_reset(string what);
    rst_n       = 1'b0;
    sources_on  = 1'b0;
    stream_open = 1'b0;
    pan_valid   = 1'b0;
    ms_valid    = 1'b0;
    pclk_wait(RESET_PCLKS);
    expect_register(STATUS, 32'h1 << CORE_IN_RESET, 32'h1 << CORE_IN_RESET, {"in the core reset ", what});
    expect_register(IRQ_STATUS, 32'h1 << CORE_RESET, 32'h1 << CORE_RESET, {"in the core reset ", what});
  endtask

  // rst_n released at a fixed phase of both clocks with units first to last
  // offered from their start, so that every stripe started this way repeats
  // the same cycles
  task automatic release_core_reset(int first, int last);
    align_phase();
    #(CONTROL_DELAY);
    open_units(first, last);
    rst_n      = 1'b1;
    sources_on = 1'b1;
  endtask

  // a stripe offered to the idle block at a fixed phase of both clocks
  task automatic start_aligned(int first, int last);
    align_phase();
    #(CONTROL_DELAY);
    open_units(first, last);
    sources_on = 1'b1;
  endtask

  // IRQ_STATUS, STRIPE_COUNT and STATUS read in turn up to clk edge
  // last_edge, while nothing of the stripe may be recorded and BUSY must be
  // high. With offered set the sink holds the last output of out_unit.
  task automatic check_quiet(int last_edge, int count_before, bit offered, string where);
    logic [31:0] data;
    int          reads = 0;

    quiet_why = where;
    irq_quiet = 1'b1;
    // a read takes at most three pclk cycles, under eight clk cycles
    while (clk_count + 8 < last_edge) begin
      case (reads % 3)
        0: begin
          read_register(IRQ_STATUS, data);
          if (data[STRIPE_DONE])
            fail($sformatf("IRQ_STATUS.STRIPE_DONE set %s", where));
        end
        1: begin
          read_register(STRIPE_COUNT, data);
          if (int'(data[15:0]) != count_before)
            fail($sformatf("STRIPE_COUNT reads %0d %s, expected %0d", data[15:0], where, count_before));
        end
        default: begin
          read_register(STATUS, data);
          if (!data[BUSY])
            fail($sformatf("STATUS.BUSY reads 0 %s", where));
        end
      endcase
      if (offered && (out_valid !== 1'b1 || out_ready !== 1'b0 || out_eos !== 1'b1))
        fail($sformatf("last output not offered with out_eos %s", where));
      if (!offered && out_valid !== 1'b0)
        fail($sformatf("out_valid high %s", where));
      reads++;
    end
    if (clk_count >= last_edge)
      fail($sformatf("the reads %s ran past clk edge %0d", where, last_edge));
    wait (clk_count >= last_edge);
    irq_quiet = 1'b0;
    if (reads < 3)
      fail($sformatf("only %0d reads %s", reads, where));
  endtask

  // the stripe's events settle, and STRIPE_COUNT, IRQ_STATUS and irq agree
  // on how many stripe done events were recorded since count_before
  task automatic settle_events(input int count_before, output int recorded);
    logic [31:0] data;
    int          count;

    pclk_wait(EVENT_PCLKS);
    read_count(count);
    recorded = (count - count_before + 65536) % 65536;
    read_register(IRQ_STATUS, data);
    if (data[STRIPE_DONE] !== (recorded > 0))
      fail($sformatf("IRQ_STATUS.STRIPE_DONE %0b with STRIPE_COUNT up by %0d", data[STRIPE_DONE],
                     recorded));
    if (irq !== (recorded > 0))
      fail($sformatf("irq %0b with STRIPE_COUNT up by %0d and only STRIPE_DONE enabled", irq,
                     recorded));
  endtask

  task automatic wait_units(int last);
    wait (out_unit > last);
  endtask

  // ==========================================================================
  // Case 1: rst_n just after a held last output is taken
  // ==========================================================================

  // The stripe starts from a core reset release and the sink holds its last
  // output for hold cycles. rst_n is asserted delay clk edges after the edge
  // that takes it, at the control delay, or once the events have settled if
  // delay is negative. Cycles count from the release.
  task automatic taken_reset_trial(input int hold, input int delay, output int recorded,
                                   output int taken, output int irq_delay, output bit no_edge,
                                   output bit irq_before);
    int  count_before;
    int  start;
    real reset_time;

    read_count(count_before);
    write_register(IRQ_STATUS, 32'h7);
    hold_unit = 0;
    release_core_reset(0, 0);
    start = clk_count;
    watch_irq();

    wait (held_edge >= 0);
    check_quiet(held_edge + hold - 1, count_before, 1'b1,
                "while the sink holds the last output");
    hold_unit = -1;
    wait (accept_edge >= 0);
    taken = accept_edge - start;

    if (delay >= 0) begin
      wait (clk_count >= accept_edge + delay);
      #(CONTROL_DELAY);
    end else begin
      pclk_wait(EVENT_PCLKS);
    end
    reset_time = $realtime;
    no_edge    = pclk_count == accept_pclk;
    irq_before = irq_time >= 0.0 && irq_time < reset_time;
    irq_delay  = irq_time >= 0.0 ? int'($ceil((irq_time - accept_time) / (2.0 * CLK_HALF))) : -1;
    core_reset(delay < 0 ? "after the stripe" : "after the last output was taken");
    settle_events(count_before, recorded);
    irq_watch = 1'b0;
    write_register(IRQ_STATUS, 32'h7);
    if (delay >= 0)
      $display("hold %0d, rst_n %0d clk edges after the last output was taken in cycle %0d%s: STRIPE_COUNT up by %0d",
               hold, delay, taken, no_edge ? ", no pclk edge between" : "", recorded);
  endtask

  task automatic test_taken_reset();
    int  reference_taken;
    int  reference_irq;
    int  recorded;
    int  taken;
    int  irq_delay;
    bit  no_edge;
    bit  irq_before;
    int  first_recorded;
    int  late_no_edge = 0;
    bit  unrecorded_seen = 1'b0;

    load_case("short_stripe", 1'b0);
    write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);
    rst_n = 1'b0;
    core_reset("before the first trial");

    // Three holds one clk cycle apart put the first pclk edge after the
    // acceptance at three phases, one of them over 10.7 ns away, so that a
    // reset one clk cycle after the acceptance can precede it.
    for (int hold = HOLD_CYCLES; hold < HOLD_CYCLES + 3; hold++) begin
      taken_reset_trial(hold, -1, recorded, reference_taken, reference_irq, no_edge, irq_before);
      if (recorded != 1 || reference_irq < 0) begin
        fail($sformatf("hold %0d: the whole stripe raised STRIPE_COUNT by %0d, irq %0s", hold,
                       recorded, reference_irq < 0 ? "never rose" : "rose"));
        return;
      end
      $display("hold %0d: last output taken in cycle %0d, irq %0d clk cycles later", hold,
               reference_taken, reference_irq);

      // rst_n from the cycle after the acceptance to the cycle after irq rose
      first_recorded = -1;
      for (int delay = 0; delay <= reference_irq + 1; delay++) begin
        taken_reset_trial(hold, delay, recorded, taken, irq_delay, no_edge, irq_before);
        if (taken != reference_taken)
          fail($sformatf("hold %0d: last output taken in cycle %0d, not %0d", hold, taken,
                         reference_taken));
        if (recorded > 1)
          fail($sformatf("rst_n %0d clk edges after the acceptance: STRIPE_COUNT up by %0d", delay,
                         recorded));
        if (no_edge && recorded != 0)
          fail($sformatf("rst_n %0d clk edges after the acceptance, before any pclk edge, and STRIPE_DONE was recorded",
                         delay));
        if (irq_before && recorded != 1)
          fail($sformatf("rst_n %0d clk edges after the acceptance, after irq rose, and STRIPE_COUNT up by %0d",
                         delay, recorded));
        if (recorded == 0 && first_recorded >= 0)
          fail($sformatf("rst_n %0d clk edges after the acceptance left STRIPE_DONE unrecorded, which rst_n %0d edges after it recorded",
                         delay, first_recorded));
        if (recorded > 0 && first_recorded < 0)
          first_recorded = delay;
        if (recorded == 0)
          unrecorded_seen = 1'b1;
        if (no_edge && delay >= 1)
          late_no_edge++;
      end
      if (first_recorded < 0)
        fail($sformatf("hold %0d: rst_n in the cycle after irq rose, and STRIPE_DONE not recorded", hold));
      $display("hold %0d: STRIPE_DONE recorded for rst_n from %0d clk edges after the acceptance on",
               hold, first_recorded);
    end
    if (!unrecorded_seen)
      fail("no reset trial left STRIPE_DONE unrecorded");
    if (late_no_edge == 0)
      fail("no trial put rst_n one clk cycle or more after the acceptance and before the next pclk edge");

    // the next stripe runs whole and is counted once
    taken_reset_trial(HOLD_CYCLES, -1, recorded, taken, irq_delay, no_edge, irq_before);
    if (recorded != 1)
      fail($sformatf("the stripe after the trials raised STRIPE_COUNT by %0d", recorded));
  endtask

  // ==========================================================================
  // Case 2: presetn while the last output waits
  // ==========================================================================

  task automatic apb_reset(int pclks);
    @(posedge pclk);
    #(CONTROL_DELAY);
    presetn = 1'b0;
    pclk_wait(pclks);
    @(negedge pclk);
    presetn = 1'b1;
    pclk_wait(STATUS_PCLKS);
  endtask

  task automatic expect_defaults(string where);
    expect_register(IRQ_STATUS, 32'h7, 32'h0, where);
    expect_register(IRQ_ENABLE, 32'h7, 32'h0, where);
    expect_register(GAIN_LIMIT, 32'hFFFF_FFFF, RESET_GAIN_LIMIT, where);
    expect_register(VAR_FLOOR, 32'hFFFF_FFFF, RESET_VAR_FLOOR, where);
    expect_register(DEFAULT_GAIN, 32'hFFFF_FFFF, RESET_DEFAULT_GAIN, where);
    expect_register(SNAPSHOT_COUNT, 32'hFFFF_FFFF, 32'h0, where);
    expect_register(STRIPE_COUNT, 32'hFFFF_FFFF, 32'h0, where);
  endtask

  // the idle block runs unit with the registers as they are, from set B if
  // default_set, and counts one stripe and one snapshot
  task automatic run_counted(int unit, bit default_set, int count_before, int snapshots);
    int recorded;
    unit_alternative[unit] = default_set;
    start_aligned(unit, unit);
    wait_units(unit);
    settle_events(count_before, recorded);
    if (recorded != 1)
      fail($sformatf("unit %0d raised STRIPE_COUNT by %0d", unit, recorded));
    expect_register(SNAPSHOT_COUNT, 32'hFFFF, snapshots, $sformatf("after unit %0d", unit));
    expect_register(STATUS, 32'h7, 32'h0, $sformatf("after unit %0d", unit));
    write_register(IRQ_STATUS, 32'h7);
    $display("unit %0d bit-exact with set %s and counted once", unit, default_set ? "B (defaults)" : "A");
  endtask

  task automatic test_held_apb_reset();
    int count_before;
    int recorded;

    load_case("race", 1'b1);
    if (stripe_total < 4 || stripe_words[0][63:0] == {RESET_GAIN_LIMIT[15:0], RESET_VAR_FLOOR, RESET_DEFAULT_GAIN[15:0]}) begin
      fail("the APB reset case needs four stripes whose set A is not the default set");
      return;
    end
    write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);

    // presetn pulse while the last output waits, which is taken afterwards
    commit_set(0);
    unit_alternative[0] = 1'b0;
    hold_unit = 0;
    start_aligned(0, 0);
    wait (held_edge >= 0);
    check_quiet(clk_count + HOLD_CYCLES, 0, 1'b1, "while the sink holds the last output");
    expect_register(SNAPSHOT_COUNT, 32'hFFFF, 32'd1, "while the sink holds the last output");
    apb_reset(RESET_PCLKS);
    expect_defaults("after presetn with the last output held");
    expect_register(STATUS, 32'h7, 32'h1 << BUSY, "after presetn with the last output held");
    if (irq !== 1'b0)
      fail("irq high after presetn");
    write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);
    check_quiet(clk_count + HOLD_CYCLES, 0, 1'b1, "after presetn, with the last output still held");
    hold_unit = -1;
    wait_units(0);
    settle_events(0, recorded);
    if (recorded != 1)
      fail($sformatf("the stripe taken after presetn raised STRIPE_COUNT by %0d", recorded));
    expect_register(SNAPSHOT_COUNT, 32'hFFFF, 32'd0, "after a stripe whose snapshot came before presetn");
    expect_register(STATUS, 32'h7, 32'h0, "once the held stripe is done");
    write_register(IRQ_STATUS, 32'h7);
    $display("presetn with the last output held, taken after the release: STRIPE_COUNT up by %0d", recorded);

    // the next stripe takes the default set
    run_counted(1, 1'b1, 1, 1);

    // presetn while the last output waits, and held while it is taken
    commit_set(2);
    unit_alternative[2] = 1'b0;
    read_count(count_before);
    hold_unit = 2;
    start_aligned(2, 2);
    wait (held_edge >= 0);
    check_quiet(clk_count + HOLD_CYCLES, count_before, 1'b1, "while the sink holds the last output");
    @(posedge pclk);
    #(CONTROL_DELAY);
    presetn = 1'b0;
    pclk_wait(4);
    hold_unit = -1;
    wait_units(2);
    pclk_wait(RESET_PCLKS);
    @(negedge pclk);
    presetn = 1'b1;
    pclk_wait(STATUS_PCLKS);
    expect_defaults("after presetn in which the last output was taken");
    write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);
    settle_events(0, recorded);
    if (recorded != 0)
      fail($sformatf("a stripe done in presetn raised STRIPE_COUNT by %0d after the release", recorded));
    expect_register(STATUS, 32'h7, 32'h0, "after presetn in which the last output was taken");
    $display("presetn with the last output held, taken in presetn: STRIPE_COUNT up by %0d", recorded);

    // the next stripe takes the default set and counts from zero
    run_counted(3, 1'b1, 0, 1);
  endtask

  // ==========================================================================
  // Case 3: rst_n while the first pass's last output waits
  // ==========================================================================

  // The stripe starts from a core reset release and the sink holds the last
  // output of its first pass. With both_passes set the second pass is offered
  // too and runs its fill meanwhile. rst_n then cuts the stripe.
  task automatic first_pass_trial(bit both_passes);
    int    count_before;
    int    recorded;
    string where = both_passes ? "while the second pass fills" : "";

    read_count(count_before);
    write_register(IRQ_STATUS, 32'h7);
    hold_unit = 0;
    release_core_reset(0, 1);
    if (!both_passes) begin
      pan_limit = stripe_pixels;
      ms_limit  = stripe_ms;
    end
    wait (held_edge >= 0);
    check_quiet(clk_count + (both_passes ? 10 : 1) * HOLD_CYCLES, count_before, 1'b1,
                {"while the sink holds the last output of the first pass ", where});
    @(posedge clk);
    #(CONTROL_DELAY);
    $display("rst_n with the last output of the first pass held, %0d pan pixels of the second taken",
             pan_next - stripe_pixels);
    hold_unit = -1;
    core_reset("with the last output of the first pass held");
    settle_events(count_before, recorded);
    if (recorded != 0)
      fail($sformatf("rst_n with the first pass's last output held raised STRIPE_COUNT by %0d", recorded));
    expect_register(STATUS, 32'h1 << BUSY, 32'h0, "in the core reset after the cut stripe");
  endtask

  task automatic test_first_pass_reset();
    int count_before;
    int recorded;

    if (LANES != 2) begin
      fail("the first pass case needs two lanes (tb/stripe_done_lanes2.sv)");
      return;
    end
    load_case("short_stripe", 1'b0);
    write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);
    rst_n = 1'b0;
    core_reset("before the first trial");

    first_pass_trial(1'b0);
    first_pass_trial(1'b1);

    // the restart begins with a first pass, and only the second is counted
    read_count(count_before);
    write_register(IRQ_STATUS, 32'h7);
    release_core_reset(0, 0);
    wait_units(0);
    check_quiet(clk_count + 2 * HOLD_CYCLES, count_before, 1'b0, "between the passes of the restart");
    pan_limit = 2 * stripe_pixels;
    ms_limit  = 2 * stripe_ms;
    wait_units(1);
    settle_events(count_before, recorded);
    if (recorded != 1)
      fail($sformatf("the restart after the cut stripe raised STRIPE_COUNT by %0d", recorded));
    expect_register(STATUS, 32'h1 << BUSY, 32'h0, "after the restart");
    $display("restart: first pass bands 0 and 1, second pass bands 2 and 3, STRIPE_COUNT up by %0d", recorded);
  endtask

  // ==========================================================================
  // Case 4: the cycle in which STATUS.BUSY falls
  // ==========================================================================

  // The stripe is offered to the idle block at a fixed phase, and the sink
  // takes its last output hold cycles after it is offered. STATUS is read
  // in every other pclk cycle around the end, on cycles of the given parity,
  // and irq in every cycle. Cycle numbers are pclk edge counts, so cycle c
  // starts at pclk edge c and P1 = accept_pclk + 1 is the first after the
  // acceptance.
  int busy_falls [3] = '{0, 0, 0};

  task automatic busy_trial(input int hold, input int parity, output int taken,
                            output int fall_edge, output bit [1:0] seen);
    int   count_before;
    int   recorded;
    int   start_clk;
    int   start_pclk;
    int   first_after;
    int   fall;
    logic [31:0] data;

    seen      = 2'b00;
    fall_edge = -1;
    read_count(count_before);
    hold_unit = hold > 0 ? 0 : -1;
    start_aligned(0, 0);
    start_clk  = clk_count;
    start_pclk = pclk_count;
    watch_irq();

    wait (out_unit > 0 || out_index >= 32);
    read_register(STATUS, data);
    if (!data[BUSY])
      fail("STATUS.BUSY reads 0 after output 32 of the stripe");
    wait (out_unit > 0 || out_index >= stripe_pixels - 40);
    burst_done = 1'b0;
    fork
      read_burst(STATUS, start_pclk, parity);
    join_none
    if (hold > 0) begin
      wait (held_edge >= 0);
      wait (clk_count >= held_edge + hold - 1);
      hold_unit = -1;
    end
    wait (accept_edge >= 0);
    taken = accept_edge - start_clk;
    wait (burst_done);

    first_after = accept_pclk + 1;
    if (irq_cycle < 0) begin
      fail($sformatf("hold %0d: irq did not rise within the reads", hold));
      return;
    end
    if (irq_cycle <= first_after)
      fail($sformatf("hold %0d: irq high in pclk cycle %0d, before the second pclk edge after the acceptance",
                     hold, irq_cycle - first_after));
    fall = irq_cycle - 1;
    fall_edge = fall - first_after + 1;
    if (burst_cycle[0] >= fall - 1 || burst_cycle[burst_total - 1] <= irq_cycle)
      fail($sformatf("hold %0d: the reads do not span the end of the stripe", hold));
    for (int read = 0; read < burst_total; read++) begin
      bit level = burst_data[read][BUSY];
      if (burst_cycle[read] < fall && !level)
        fail($sformatf("hold %0d: STATUS.BUSY reads 0 in pclk cycle %0d from the acceptance, %0d cycles before irq rises",
                       hold, burst_cycle[read] - first_after + 1, irq_cycle - burst_cycle[read]));
      if (burst_cycle[read] >= fall && level)
        fail($sformatf("hold %0d: STATUS.BUSY reads 1 in pclk cycle %0d from the acceptance, %0s irq rises",
                       hold, burst_cycle[read] - first_after + 1,
                       burst_cycle[read] == fall ? "one cycle before" : "as or after"));
      if (burst_cycle[read] == fall - 1)
        seen[0] = 1'b1;
      if (burst_cycle[read] == fall)
        seen[1] = 1'b1;
    end
    if (fall_edge < 2 || fall_edge > 3)
      fail($sformatf("hold %0d: STATUS.BUSY falls at pclk edge %0d after the acceptance, not the second or third",
                     hold, fall_edge));
    else
      busy_falls[fall_edge - 1]++;

    settle_events(count_before, recorded);
    irq_watch = 1'b0;
    if (recorded != 1)
      fail($sformatf("hold %0d: STRIPE_COUNT up by %0d", hold, recorded));
    write_register(IRQ_STATUS, 32'h7);
    $display("hold %0d, reads on %0s cycles: last output taken in cycle %0d, %0.2f ns before the next pclk edge; BUSY falls at pclk edge %0d after it, irq one cycle later",
             hold, parity != 0 ? "odd" : "even", taken,
             (accept_pclk + 1) * 2.0 * PCLK_HALF + PCLK_PHASE - PCLK_HALF - accept_time, fall_edge);
  endtask

  task automatic test_busy_fall();
    int       taken [2];
    int       fall_edge [2];
    bit [1:0] seen [2];

    load_case("short_stripe", 1'b0);
    write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);

    // 23 clk cycles of hold put the acceptance at 23 phases of pclk, spread
    // over its whole period
    for (int hold = 0; hold < 23; hold++) begin
      for (int parity = 0; parity < 2; parity++)
        busy_trial(hold, parity, taken[parity], fall_edge[parity], seen[parity]);
      if (taken[0] != taken[1] || fall_edge[0] != fall_edge[1])
        fail($sformatf("hold %0d: the two trials differ, last output in cycles %0d and %0d, BUSY at edges %0d and %0d",
                       hold, taken[0], taken[1], fall_edge[0], fall_edge[1]));
      if ((seen[0] | seen[1]) != 2'b11)
        fail($sformatf("hold %0d: the reads missed one of the two cycles around the fall of BUSY", hold));
    end
    $display("BUSY fell at the second pclk edge after the acceptance in %0d trials and at the third in %0d",
             busy_falls[1], busy_falls[2]);
    expect_register(STATUS, 32'h7, 32'h0, "after the trials");
  endtask

  // ==========================================================================
  // Case 5: presetn while the last output waits behind the next stripe
  // ==========================================================================

  // The sink holds the last output of unit 0 while unit 1, the next stripe,
  // is offered behind it, so its first pixels are taken and its snapshot is
  // requested. presetn is asserted delay clk edges after the held output is
  // offered, lasts 12 pclk cycles, and the output is taken after the release.
  // A presetn that meets the snapshot makes unit 1 run on the default set
  // and count that snapshot after the release. One that comes later leaves
  // unit 1 on set A, and the count of that snapshot is cleared with the
  // others. Each trial repeats the cycles of the last up to presetn, so the
  // outcome can change only once over the sweep.
  localparam int QUEUED_DELAYS = 24;

  task automatic queued_trial(input int delay, output bit retaken);
    int          recorded;
    int          pan_taken;
    int          ms_taken;
    logic [31:0] data;
    string       where;

    commit_set(0);
    write_register(IRQ_STATUS, 32'h7);
    unit_alternative[0] = 1'b0;
    hold_unit = 0;
    start_aligned(0, 1);
    wait (held_edge >= 0);
    wait (clk_count >= held_edge + delay);
    #(CONTROL_DELAY);
    presetn = 1'b0;
    pclk_wait(RESET_PCLKS);
    @(negedge pclk);
    pan_taken = pan_next - stripe_pixels;
    ms_taken  = ms_next - stripe_ms;
    presetn   = 1'b1;
    pclk_wait(STATUS_PCLKS);

    // every register but SNAPSHOT_COUNT at its default, the stripe busy
    where = $sformatf("after presetn %0d clk edges into the held output", delay);
    expect_register(IRQ_STATUS, 32'h7, 32'h0, where);
    expect_register(IRQ_ENABLE, 32'h7, 32'h0, where);
    expect_register(GAIN_LIMIT, 32'hFFFF_FFFF, RESET_GAIN_LIMIT, where);
    expect_register(VAR_FLOOR, 32'hFFFF_FFFF, RESET_VAR_FLOOR, where);
    expect_register(DEFAULT_GAIN, 32'hFFFF_FFFF, RESET_DEFAULT_GAIN, where);
    expect_register(STRIPE_COUNT, 32'hFFFF_FFFF, 32'h0, where);
    expect_register(STATUS, 32'h7, 32'h1 << BUSY, where);
    if (irq !== 1'b0)
      fail($sformatf("irq high %s", where));
    write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);
    check_quiet(clk_count + HOLD_CYCLES, 0, 1'b1, {where, ", with the last output still held"});

    // the count tells which set unit 1 took
    read_register(SNAPSHOT_COUNT, data);
    if (data[15:0] > 16'd1) begin
      fail($sformatf("SNAPSHOT_COUNT reads %0d %s, with one snapshot at most", data[15:0], where));
      return;
    end
    retaken = data[0];
    unit_alternative[1] = retaken;
    $display("presetn %0d clk edges into the held output, %0d pan and %0d MS pixels of the next stripe taken by the release: SNAPSHOT_COUNT %0d, so the next stripe must run on set %s",
             delay, pan_taken, ms_taken, retaken, retaken ? "B (snapshot taken again)" : "A");
    if (pan_taken < 1)
      fail($sformatf("no pan pixel of the next stripe taken by the release of presetn %0d clk edges into the held output",
                     delay));
    if (retaken && (pan_taken > 3 || ms_taken > 4))
      fail($sformatf("%0d pan and %0d MS pixels of the next stripe taken before the release, while its snapshot waited",
                     pan_taken, ms_taken));

    // the held stripe counts once, then the next stripe once
    hold_unit = -1;
    wait_units(0);
    settle_events(0, recorded);
    if (recorded != 1)
      fail($sformatf("the stripe held through presetn %0d clk edges into its last output raised STRIPE_COUNT by %0d",
                     delay, recorded));
    expect_register(STATUS, 32'h7, 32'h1 << BUSY, "with the next stripe in flight");
    write_register(IRQ_STATUS, 32'h7);
    wait_units(1);
    settle_events(1, recorded);
    if (recorded != 1)
      fail($sformatf("the next stripe raised STRIPE_COUNT by %0d", recorded));
    expect_register(SNAPSHOT_COUNT, 32'hFFFF, retaken, "after the next stripe");
    expect_register(STATUS, 32'h7, 32'h0, "after the next stripe");
    write_register(IRQ_STATUS, 32'h7);

    // a stripe with no commit runs on the default set
    run_counted(2, 1'b1, 2, retaken + 1);
  endtask

  task automatic test_queued_apb_reset();
    bit retaken;
    int first_kept = -1;
    int retakes    = 0;

    load_case("race", 1'b1);
    if (stripe_total < 3 || stripe_words[0][63:0] == {RESET_GAIN_LIMIT[15:0], RESET_VAR_FLOOR, RESET_DEFAULT_GAIN[15:0]}) begin
      fail("the queued APB reset case needs three stripes whose set A is not the default set");
      return;
    end

    // one clk cycle apart, from the first cycle of the held output to well
    // past the end of the next stripe's snapshot
    for (int delay = 0; delay < QUEUED_DELAYS; delay++) begin
      write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);
      queued_trial(delay, retaken);
      if (retaken) begin
        retakes++;
        if (first_kept >= 0)
          fail($sformatf("presetn %0d clk edges into the held output retook the snapshot, which presetn %0d edges into it kept",
                         delay, first_kept));
      end else if (first_kept < 0) begin
        first_kept = delay;
      end
    end
    if (retakes == 0 || first_kept < 0)
      fail($sformatf("the sweep gave %0d trials with the snapshot taken again and %0d without", retakes,
                     QUEUED_DELAYS - retakes));
    $display("the next stripe's snapshot was taken again for presetn up to %0d clk edges into the held output, and kept from %0d on",
             first_kept - 1, first_kept);
  endtask

  // ==========================================================================
  // Case 6: rst_n while the second pass's last output waits
  // ==========================================================================

  // Units 0 and 1 are the two passes of a stripe, started by a core reset
  // release, and the sink holds the last output of the second. With
  // next_stripe set the next stripe's first pass is offered behind it and
  // runs its fill meanwhile. rst_n then cuts the stripe. Every unit runs on
  // the default set.
  task automatic second_pass_trial(input bit next_stripe, output int snapshots);
    int          count_before;
    int          snapshots_before;
    int          recorded;
    int          pan_taken;
    logic [31:0] data;
    string       where = next_stripe ? " while the next stripe fills" : "";

    read_count(count_before);
    read_register(SNAPSHOT_COUNT, data);
    snapshots_before = int'(data[15:0]);
    write_register(IRQ_STATUS, 32'h7);
    hold_unit = 1;
    release_core_reset(0, next_stripe ? 2 : 1);
    wait (held_edge >= 0);
    check_quiet(clk_count + (next_stripe ? 10 : 1) * HOLD_CYCLES, count_before, 1'b1,
                {"while the sink holds the last output of the second pass", where});
    @(posedge clk);
    #(CONTROL_DELAY);
    pan_taken = pan_next - 2 * stripe_pixels;
    $display("rst_n with the last output of the second pass held, %0d pan pixels of the next stripe taken",
             pan_taken);
    if (next_stripe && pan_taken < 1)
      fail("no pan pixel of the next stripe taken while the last output of the second pass waited");
    hold_unit = -1;
    core_reset("with the last output of the second pass held");
    settle_events(count_before, recorded);
    if (recorded != 0)
      fail($sformatf("rst_n with the second pass's last output held%s raised STRIPE_COUNT by %0d", where,
                     recorded));
    expect_register(STATUS, 32'h1 << BUSY, 32'h0, "in the core reset after the cut stripe");
    read_register(SNAPSHOT_COUNT, data);
    snapshots = (int'(data[15:0]) - snapshots_before + 65536) % 65536;
  endtask

  task automatic test_second_pass_reset();
    int count_before;
    int recorded;
    int snapshots;
    int snapshots_next;

    if (LANES != 2) begin
      fail("the second pass case needs two lanes (tb/stripe_done_lanes2.sv)");
      return;
    end
    load_case("race", 1'b1);
    if (stripe_total < 2) begin
      fail("the second pass case needs two stripes");
      return;
    end
    for (int unit = 0; unit < 2 * MAX_STRIPES; unit++)
      unit_alternative[unit] = 1'b1;
    write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);
    rst_n = 1'b0;
    core_reset("before the first trial");

    // The next stripe's first pass takes pixels only once its snapshot is
    // final, and that snapshot counts although rst_n cuts the stripe.
    second_pass_trial(1'b0, snapshots);
    second_pass_trial(1'b1, snapshots_next);
    if (snapshots_next != snapshots + 1)
      fail($sformatf("SNAPSHOT_COUNT rose by %0d with the next stripe's first pass running and by %0d without it",
                     snapshots_next, snapshots));

    // the restart begins with a first pass, and each stripe counts once
    read_count(count_before);
    write_register(IRQ_STATUS, 32'h7);
    release_core_reset(0, 3);
    wait_units(0);
    expect_register(STATUS, 32'h1 << BUSY, 32'h1 << BUSY, "between the passes of the restart");
    wait_units(1);
    settle_events(count_before, recorded);
    if (recorded != 1)
      fail($sformatf("the restart after the cut stripe raised STRIPE_COUNT by %0d", recorded));
    write_register(IRQ_STATUS, 32'h7);
    wait_units(3);
    settle_events((count_before + 1) % 65536, recorded);
    if (recorded != 1)
      fail($sformatf("the stripe after the restart raised STRIPE_COUNT by %0d", recorded));
    expect_register(STATUS, 32'h7, 32'h0, "after the restart");
    $display("restart: two stripes, each first pass bands 0 and 1 and second pass bands 2 and 3, each counted once");
  endtask

  // ==========================================================================
  // Case 7: presetn while the last output of either pass waits
  // ==========================================================================

  // Units 0 and 1 are the two passes of a stripe on set A, offered to the
  // idle block. Units 2 and 3 are the stripe after it, with no commit, so
  // it runs on the default set (set B of the case).
  localparam int PASS_FILL_HOLDS = 10;

  // both passes of the stripe at unit first, from set B if default_set,
  // counted once; snapshots is the rise of SNAPSHOT_COUNT over the stripe
  task automatic run_pass_pair(input int first, input bit default_set, input int count_before,
                               output int snapshots);
    int          recorded;
    int          snapshots_before;
    logic [31:0] data;

    read_register(SNAPSHOT_COUNT, data);
    snapshots_before = int'(data[15:0]);
    unit_alternative[first]     = default_set;
    unit_alternative[first + 1] = default_set;
    start_aligned(first, first + 1);
    wait_units(first + 1);
    settle_events(count_before, recorded);
    if (recorded != 1)
      fail($sformatf("the stripe of units %0d and %0d raised STRIPE_COUNT by %0d", first, first + 1,
                     recorded));
    read_register(SNAPSHOT_COUNT, data);
    snapshots = (int'(data[15:0]) - snapshots_before + 65536) % 65536;
    expect_register(STATUS, 32'h7, 32'h0, $sformatf("after the stripe of units %0d and %0d", first,
                                                    first + 1));
    write_register(IRQ_STATUS, 32'h7);
  endtask

  // The sink holds the last output of the second pass if second is set, and
  // of the first pass if not. With filling set the second pass is offered
  // behind the first and fills for ten holds before presetn, which then
  // meets it on its own snapshot. Without it the second pass is offered only
  // once the first has ended after the release. presetn lasts 12 pclk
  // cycles, and with taken_in_reset the sink takes the held output 4 pclk
  // cycles into it. snapshots is the rise of SNAPSHOT_COUNT over a whole
  // stripe, one or two.
  task automatic pass_apb_trial(input bit second, input bit filling, input bit taken_in_reset,
                                input int snapshots);
    int          count_before;
    int          held;
    int          recorded;
    int          expected;
    int          next_snapshots;
    int          pan_taken;
    string       pass_name = second ? "second" : "first";
    string       where;

    where = $sformatf("presetn with the last output of the %s pass held%s, taken %s", pass_name,
                      filling ? " and the second pass filling" : "",
                      taken_in_reset ? "in presetn" : "after the release");
    read_count(count_before);
    commit_set(0);
    write_register(IRQ_STATUS, 32'h7);
    write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);
    unit_alternative[0] = 1'b0;
    unit_alternative[1] = 1'b0;
    held      = second ? 1 : 0;
    hold_unit = held;
    start_aligned(0, 1);
    if (!second && !filling) begin
      pan_limit = stripe_pixels;
      ms_limit  = stripe_ms;
    end
    wait (held_edge >= 0);
    check_quiet(clk_count + (filling ? PASS_FILL_HOLDS : 1) * HOLD_CYCLES, count_before, 1'b1,
                $sformatf("while the sink holds the last output of the %s pass", pass_name));
    pan_taken = pan_next - stripe_pixels;
    if (filling && pan_taken < 1)
      fail("no pan pixel of the second pass taken while the last output of the first pass waited");

    // presetn, with the held output taken after the release or inside it
    @(posedge pclk);
    #(CONTROL_DELAY);
    presetn = 1'b0;
    if (taken_in_reset) begin
      pclk_wait(4);
      hold_unit = -1;
      wait_units(held);
    end
    pclk_wait(RESET_PCLKS);
    @(negedge pclk);
    presetn = 1'b1;
    pclk_wait(STATUS_PCLKS);
    expect_defaults($sformatf("after %s", where));
    if (irq !== 1'b0)
      fail($sformatf("irq high after %s", where));
    if (!(second && taken_in_reset))
      expect_register(STATUS, 32'h7, 32'h1 << BUSY, $sformatf("after %s", where));
    write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);

    if (!taken_in_reset) begin
      check_quiet(clk_count + HOLD_CYCLES, 0, 1'b1,
                  $sformatf("after presetn, with the last output of the %s pass still held", pass_name));
      hold_unit = -1;
      wait_units(held);
    end

    // a second pass not yet offered starts after a pause
    if (!second && !filling) begin
      check_quiet(clk_count + 2 * HOLD_CYCLES, 0, 1'b0, "between the passes after presetn");
      pan_limit = 2 * stripe_pixels;
      ms_limit  = 2 * stripe_ms;
    end
    wait_units(1);

    // the stripe counts once, unless its event came inside presetn
    expected = second && taken_in_reset ? 0 : 1;
    settle_events(0, recorded);
    if (recorded != expected)
      fail($sformatf("the stripe after %s raised STRIPE_COUNT by %0d, expected %0d", where, recorded,
                     expected));
    expect_register(SNAPSHOT_COUNT, 32'hFFFF, !second && !filling ? snapshots - 1 : 0,
                    $sformatf("once the stripe is done, after %s", where));
    expect_register(STATUS, 32'h7, 32'h0, $sformatf("once the stripe is done, after %s", where));
    write_register(IRQ_STATUS, 32'h7);
    $display("%s: %0d pan pixels of the second pass taken by presetn, STRIPE_COUNT up by %0d", where,
             second ? stripe_pixels : pan_taken, recorded);

    // the next stripe takes the default set
    run_pass_pair(2, 1'b1, recorded, next_snapshots);
    if (next_snapshots != snapshots)
      fail($sformatf("the stripe after %s raised SNAPSHOT_COUNT by %0d, not %0d", where, next_snapshots,
                     snapshots));
  endtask

  task automatic test_pass_apb_reset();
    int snapshots;

    if (LANES != 2) begin
      fail("the pass APB reset case needs two lanes (tb/stripe_done_lanes2.sv)");
      return;
    end
    load_case("race", 1'b1);
    if (stripe_total < 2 || stripe_words[0][63:0] == {RESET_GAIN_LIMIT[15:0], RESET_VAR_FLOOR, RESET_DEFAULT_GAIN[15:0]}) begin
      fail("the pass APB reset case needs two stripes whose set A is not the default set");
      return;
    end
    write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);

    // a stripe on set A with no reset gives the snapshots of a stripe
    commit_set(0);
    run_pass_pair(0, 1'b0, 0, snapshots);
    if (snapshots < 1 || snapshots > 2) begin
      fail($sformatf("a stripe of two passes raised SNAPSHOT_COUNT by %0d", snapshots));
      return;
    end
    $display("a stripe of two passes takes %0d snapshots", snapshots);

    // The trial whose second pass starts after presetn runs last, so that
    // the other trials are judged before it.
    pass_apb_trial(1'b1, 1'b0, 1'b0, snapshots);
    pass_apb_trial(1'b1, 1'b0, 1'b1, snapshots);
    pass_apb_trial(1'b0, 1'b1, 1'b0, snapshots);
    pass_apb_trial(1'b0, 1'b1, 1'b1, snapshots);
    pass_apb_trial(1'b0, 1'b0, 1'b0, snapshots);
  endtask

  // ==========================================================================
  // Case 8: a commit during the first pass
  // ==========================================================================

  // Units 0 and 1 are the two passes of a stripe on set A, offered to the
  // idle block. The default set (set B of the case) is written and committed
  // while the first pass fills, after 1,024 pan pixels, or once its first
  // output is taken. Both passes must give the bands of set A, and units 2
  // and 3, the stripe after it, run on set B.
  localparam int COMMIT_PAN_PIXELS = 1024;

  task automatic pass_commit_trial(input bit sending);
    int          count_before;
    int          recorded;
    int          snapshots;
    int          next_snapshots;
    int          snapshots_before;
    logic [31:0] data;
    string       where = sending ? "after the first output of the first pass"
                                 : $sformatf("after %0d pan pixels of the first pass", COMMIT_PAN_PIXELS);

    read_count(count_before);
    commit_set(0);
    write_register(IRQ_STATUS, 32'h7);
    read_register(SNAPSHOT_COUNT, data);
    snapshots_before = int'(data[15:0]);
    unit_alternative[0] = 1'b0;
    unit_alternative[1] = 1'b0;
    hold_unit = -1;
    start_aligned(0, 1);

    // the default set committed with the stripe in flight
    if (sending)
      wait (out_unit > 0 || out_index > 0);
    else
      wait (pan_next >= COMMIT_PAN_PIXELS);
    if (out_unit > 0)
      fail($sformatf("the first pass ended before the commit %s", where));
    write_register(GAIN_LIMIT, RESET_GAIN_LIMIT);
    write_register(VAR_FLOOR, RESET_VAR_FLOOR);
    write_register(DEFAULT_GAIN, RESET_DEFAULT_GAIN);
    write_register(CTRL, 32'h1);
    expect_register(STATUS, 32'h1 << COMMIT_PENDING, 32'h0, $sformatf("after the commit %s", where));
    if (out_unit > 0)
      fail($sformatf("the first pass ended before the commit %s was complete", where));

    // both passes on set A, one snapshot for the stripe
    wait_units(1);
    settle_events(count_before, recorded);
    if (recorded != 1)
      fail($sformatf("the stripe with a commit %s raised STRIPE_COUNT by %0d", where, recorded));
    read_register(SNAPSHOT_COUNT, data);
    snapshots = (int'(data[15:0]) - snapshots_before + 65536) % 65536;
    if (snapshots != 1)
      fail($sformatf("the stripe with a commit %s raised SNAPSHOT_COUNT by %0d, not 1", where, snapshots));
    expect_register(STATUS, 32'h7, 32'h0, $sformatf("once the stripe with a commit %s is done", where));
    write_register(IRQ_STATUS, 32'h7);
    $display("commit %s: both passes bit-exact with set A, %0d snapshot, STRIPE_COUNT up by %0d", where,
             snapshots, recorded);

    // the next stripe takes the committed set
    read_count(count_before);
    run_pass_pair(2, 1'b1, count_before, next_snapshots);
    if (next_snapshots != 1)
      fail($sformatf("the stripe after the commit %s raised SNAPSHOT_COUNT by %0d, not 1", where,
                     next_snapshots));
    $display("the stripe after it: both passes bit-exact with set B, %0d snapshot", next_snapshots);
  endtask

  task automatic test_pass_commit();
    if (LANES != 2) begin
      fail("the pass commit case needs two lanes (tb/stripe_done_lanes2.sv)");
      return;
    end
    load_case("race", 1'b1);
    if (stripe_total < 2 || stripe_words[0][63:0] == {RESET_GAIN_LIMIT[15:0], RESET_VAR_FLOOR, RESET_DEFAULT_GAIN[15:0]}) begin
      fail("the pass commit case needs two stripes whose set A is not the default set");
      return;
    end
    write_register(IRQ_ENABLE, 32'h1 << STRIPE_DONE);
    pass_commit_trial(1'b0);
    pass_commit_trial(1'b1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  real timeout_us = 30000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    $display("stripe done case %s, %0d lanes", test_name, LANES);

    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: the case took more than %0.0f us", timeout_us));
        $finish;
      end
    join_none

    for (int unit = 0; unit < 2 * MAX_STRIPES; unit++)
      unit_alternative[unit] = 1'b0;
    power_on();
    case (test_name)
      "taken_reset":       test_taken_reset();
      "held_apb_reset":    test_held_apb_reset();
      "first_pass_reset":  test_first_pass_reset();
      "busy_fall":         test_busy_fall();
      "queued_apb_reset":  test_queued_apb_reset();
      "second_pass_reset": test_second_pass_reset();
      "pass_apb_reset":    test_pass_apb_reset();
      "pass_commit":       test_pass_commit();
      default:             fail($sformatf("unknown case %s", test_name));
    endcase

    if (failures == 0 && units_checked == 0)
      fail("no unit was checked");
    $display("simulated %0.1f us, %0d units checked", $realtime / 1000.0, units_checked);
    if (failures == 0)
      $display("CASE PASS %s", test_name);
    $finish;
  end

endmodule
