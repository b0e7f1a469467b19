// ============================================================================
// pansharp_regs.sv    APB registers, snapshot and event crossings
// ============================================================================

module pansharp_regs (
  // APB clock domain
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // core clock domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        snapshot_request,
  output logic        snapshot_done,
  output logic [15:0] cfg_gain_limit,
  output logic [31:0] cfg_var_floor,
  output logic [15:0] cfg_default_gain,
  input  logic        event_stripe_done,
  input  logic        event_marker_error,
  input  logic        core_busy
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ID_OFFSET             = 12'h000;
  localparam logic [11:0] CTRL_OFFSET           = 12'h004;
  localparam logic [11:0] STATUS_OFFSET         = 12'h008;
  localparam logic [11:0] IRQ_STATUS_OFFSET     = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_OFFSET     = 12'h010;
  localparam logic [11:0] GAIN_LIMIT_OFFSET     = 12'h014;
  localparam logic [11:0] VAR_FLOOR_OFFSET      = 12'h018;
  localparam logic [11:0] DEFAULT_GAIN_OFFSET   = 12'h01C;
  localparam logic [11:0] SNAPSHOT_COUNT_OFFSET = 12'h020;
  localparam logic [11:0] STRIPE_COUNT_OFFSET   = 12'h024;
  localparam logic [11:0] ERROR_COUNT_OFFSET    = 12'h028;

  localparam logic [15:0] BLOCK_CODE            = 16'h5053;
  localparam logic [15:0] GAIN_LIMIT_DEFAULT    = 16'h4000;
  localparam logic [31:0] VAR_FLOOR_DEFAULT     = 32'h0000_0040;
  localparam logic [15:0] DEFAULT_GAIN_DEFAULT  = 16'h1000;

  // event kinds, also the bits of IRQ_STATUS
  localparam int STRIPE_DONE  = 0;
  localparam int MARKER_ERROR = 1;
  localparam int CORE_RESET   = 2;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic        snapshot_cross_request;
  logic        snapshot_cross_acknowledge;
  logic        snapshot_request_seen;
  logic        snapshot_acknowledge_seen;
  logic [1:0]  event_cross_request;
  logic        reset_cross_request;
  logic [2:0]  event_cross_acknowledge;
  logic        stripe_request_seen;
  logic        error_request_seen;
  logic        reset_request_seen;
  logic [2:0]  event_request_seen;
  logic        stripe_acknowledge_seen;
  logic        error_acknowledge_seen;
  logic        reset_acknowledge_seen;
  logic [2:0]  event_acknowledge_seen;
  logic        busy_level;
  logic        busy_seen;
  logic        core_running_seen;

  // core to APB
  // The snapshot request restarts from low after presetn, so a request that
  // the core dropped as the reset cleared the acknowledge is not taken again.
  pansharp_sync #(.RESET_VALUE(1'b0)) u_snapshot_request_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (snapshot_cross_request),
    .q     (snapshot_request_seen)
  );

  // The other synchronizers into this domain are left out of presetn and keep
  // sampling through it, so they hold real values from the first cycle after
  // the release.
  pansharp_sync u_stripe_request_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (event_cross_request[STRIPE_DONE]),
    .q     (stripe_request_seen)
  );

  pansharp_sync u_error_request_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (event_cross_request[MARKER_ERROR]),
    .q     (error_request_seen)
  );

  pansharp_sync u_reset_request_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (reset_cross_request),
    .q     (reset_request_seen)
  );

  pansharp_sync u_busy_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (busy_level),
    .q     (busy_seen)
  );

  pansharp_sync u_running_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running_seen)
  );

  // APB to core
  // An acknowledge reads high while its synchronizer refills after a core
  // reset, so the core raises no request until the APB side has let the
  // previous one go. The core reset report starts high instead and must see
  // a real acknowledge, so its synchronizer starts low.
  pansharp_sync #(.RESET_VALUE(1'b1)) u_snapshot_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_cross_acknowledge),
    .q     (snapshot_acknowledge_seen)
  );

  pansharp_sync #(.RESET_VALUE(1'b1)) u_stripe_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_cross_acknowledge[STRIPE_DONE]),
    .q     (stripe_acknowledge_seen)
  );

  pansharp_sync #(.RESET_VALUE(1'b1)) u_error_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_cross_acknowledge[MARKER_ERROR]),
    .q     (error_acknowledge_seen)
  );

  pansharp_sync #(.RESET_VALUE(1'b0)) u_reset_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_cross_acknowledge[CORE_RESET]),
    .q     (reset_acknowledge_seen)
  );

  assign event_request_seen     = {reset_request_seen, error_request_seen, stripe_request_seen};
  assign event_acknowledge_seen = {reset_acknowledge_seen, error_acknowledge_seen, stripe_acknowledge_seen};

  // ==========================================================================
  // Core side: snapshot
  // ==========================================================================

  logic        snapshot_captured;
  logic [1:0]  hold_cycles;
  logic        snapshot_capture;
  logic        snapshot_confirm;
  logic [15:0] committed_gain_limit;
  logic [31:0] committed_var_floor;
  logic [15:0] committed_default_gain;

  assign snapshot_capture = snapshot_cross_request && !snapshot_captured && snapshot_acknowledge_seen;
  assign snapshot_confirm = snapshot_captured && snapshot_acknowledge_seen && (hold_cycles == 2'd2);

  // A presetn that clears the committed set while it is being captured also
  // drops the acknowledge, which the synchronizer shows within three cycles.
  // The captured set stays provisional until then and is taken again if the
  // acknowledge falls. It is captured straight into the cfg registers, which
  // nothing uses before snapshot_done because the pipeline makes no advance
  // while the snapshot is requested.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_cross_request <= 1'b0;
      snapshot_captured      <= 1'b0;
      hold_cycles            <= 2'd0;
      snapshot_done          <= 1'b0;
    end else begin
      snapshot_done <= snapshot_confirm;
      if (!snapshot_cross_request) begin
        snapshot_cross_request <= snapshot_request && !snapshot_done && !snapshot_acknowledge_seen;
      end else if (snapshot_capture) begin
        snapshot_captured <= 1'b1;
        hold_cycles       <= 2'd0;
      end else if (!snapshot_acknowledge_seen) begin
        snapshot_captured <= 1'b0;
      end else if (snapshot_confirm) begin
        snapshot_cross_request <= 1'b0;
        snapshot_captured      <= 1'b0;
      end else begin
        hold_cycles <= hold_cycles + 2'd1;
      end
    end
  end

  // captured set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gain_limit   <= GAIN_LIMIT_DEFAULT;
      cfg_var_floor    <= VAR_FLOOR_DEFAULT;
      cfg_default_gain <= DEFAULT_GAIN_DEFAULT;
    end else if (snapshot_capture) begin
      cfg_gain_limit   <= committed_gain_limit;
      cfg_var_floor    <= committed_var_floor;
      cfg_default_gain <= committed_default_gain;
    end
  end

  // ==========================================================================
  // Core side: events
  // ==========================================================================

  logic [1:0] event_pulse;
  logic [1:0] event_waiting;

  assign event_pulse[STRIPE_DONE]  = event_stripe_done;
  assign event_pulse[MARKER_ERROR] = event_marker_error;

  // An event merges into a request that is raised and not yet acknowledged.
  // One that arrives later waits until the acknowledge has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_cross_request <= 2'b00;
      event_waiting       <= 2'b00;
    end else begin
      for (int kind = 0; kind < 2; kind++) begin
        event_cross_request[kind] <= !event_acknowledge_seen[kind] && (event_cross_request[kind] || event_waiting[kind] || event_pulse[kind]);
        event_waiting[kind]       <= event_acknowledge_seen[kind] && (event_waiting[kind] || event_pulse[kind]);
      end
    end
  end

  // The core reset report is set by the reset itself and held until the APB
  // side acknowledges it, so a reset shorter than a pclk period is still seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_cross_request <= 1'b1;
    end else if (reset_acknowledge_seen) begin
      reset_cross_request <= 1'b0;
    end
  end

  // core_busy is decoded from the sequencer state, so it is registered once
  // here to give its synchronizer a single, glitch-free source.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_level <= 1'b0;
    end else begin
      busy_level <= core_busy;
    end
  end

  // ==========================================================================
  // APB side: access
  // ==========================================================================

  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_irq_status;
  logic        select_irq_enable;
  logic        select_gain_limit;
  logic        select_var_floor;
  logic        select_default_gain;
  logic        select_snapshot_count;
  logic        select_stripe_count;
  logic        select_error_count;
  logic        address_listed;
  logic        write_access;
  logic [31:0] write_mask;

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      pready <= 1'b0;
    end else begin
      pready <= 1'b1;
    end
  end

  // address decode
  assign select_id             = (paddr == ID_OFFSET);
  assign select_ctrl           = (paddr == CTRL_OFFSET);
  assign select_status         = (paddr == STATUS_OFFSET);
  assign select_irq_status     = (paddr == IRQ_STATUS_OFFSET);
  assign select_irq_enable     = (paddr == IRQ_ENABLE_OFFSET);
  assign select_gain_limit     = (paddr == GAIN_LIMIT_OFFSET);
  assign select_var_floor      = (paddr == VAR_FLOOR_OFFSET);
  assign select_default_gain   = (paddr == DEFAULT_GAIN_OFFSET);
  assign select_snapshot_count = (paddr == SNAPSHOT_COUNT_OFFSET);
  assign select_stripe_count   = (paddr == STRIPE_COUNT_OFFSET);
  assign select_error_count    = (paddr == ERROR_COUNT_OFFSET);

  assign address_listed = select_id
                       || select_ctrl
                       || select_status
                       || select_irq_status
                       || select_irq_enable
                       || select_gain_limit
                       || select_var_floor
                       || select_default_gain
                       || select_snapshot_count
                       || select_stripe_count
                       || select_error_count;

  assign write_access = psel && penable && pready && pwrite;
  assign write_mask = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};

  // ==========================================================================
  // APB side: configuration
  // ==========================================================================

  logic [15:0] shadow_gain_limit;
  logic [31:0] shadow_var_floor;
  logic [15:0] shadow_default_gain;
  logic        commit_pending;
  logic        commit_write;
  logic        commit_wanted;
  logic        snapshot_window;

  // shadow set
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      shadow_gain_limit   <= GAIN_LIMIT_DEFAULT;
      shadow_var_floor    <= VAR_FLOOR_DEFAULT;
      shadow_default_gain <= DEFAULT_GAIN_DEFAULT;
    end else if (write_access) begin
      if (select_gain_limit) begin
        shadow_gain_limit <= (shadow_gain_limit & ~write_mask[15:0]) | (pwdata[15:0] & write_mask[15:0]);
      end
      if (select_var_floor) begin
        shadow_var_floor <= (shadow_var_floor & ~write_mask) | (pwdata & write_mask);
      end
      if (select_default_gain) begin
        shadow_default_gain <= (shadow_default_gain & ~write_mask[15:0]) | (pwdata[15:0] & write_mask[15:0]);
      end
    end
  end

  // The committed set is held from the request until the acknowledge falls,
  // because the core samples it without a synchronizer. A commit in that
  // window waits for its end and copies the shadow set as it is then.
  assign snapshot_window = snapshot_request_seen || snapshot_cross_acknowledge;
  assign commit_write = write_access && select_ctrl && pstrb[0] && pwdata[0];
  assign commit_wanted = commit_write || commit_pending;

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      commit_pending         <= 1'b0;
      committed_gain_limit   <= GAIN_LIMIT_DEFAULT;
      committed_var_floor    <= VAR_FLOOR_DEFAULT;
      committed_default_gain <= DEFAULT_GAIN_DEFAULT;
    end else begin
      commit_pending <= commit_wanted && snapshot_window;
      if (commit_wanted && !snapshot_window) begin
        committed_gain_limit   <= shadow_gain_limit;
        committed_var_floor    <= shadow_var_floor;
        committed_default_gain <= shadow_default_gain;
      end
    end
  end

  // ==========================================================================
  // APB side: handshakes and events
  // ==========================================================================

  logic [2:0]  event_armed;
  logic [2:0]  event_seen;
  logic [1:0]  snapshot_closed;
  logic        snapshot_ending;
  logic        snapshot_counted;

  // After presetn a request that is already high is acknowledged but not
  // counted. Counting starts once the synchronizer has shown it low.
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      event_cross_acknowledge    <= 3'b000;
      event_armed                <= 3'b000;
      snapshot_cross_acknowledge <= 1'b0;
    end else begin
      event_cross_acknowledge    <= event_request_seen;
      event_armed                <= event_armed | ({3{pready}} & ~event_request_seen);
      snapshot_cross_acknowledge <= snapshot_request_seen;
    end
  end

  assign event_seen = event_armed & event_request_seen & ~event_cross_acknowledge;

  // A snapshot counts when its request falls after the acknowledge. A core
  // reset also drops the request, and its report can reach this side up to
  // two cycles later, so the count waits two cycles for it.
  assign snapshot_ending = snapshot_cross_acknowledge && !snapshot_request_seen;
  assign snapshot_counted = snapshot_closed[1] && !reset_request_seen;

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      snapshot_closed <= 2'b00;
    end else begin
      snapshot_closed[0] <= snapshot_ending && !reset_request_seen;
      snapshot_closed[1] <= snapshot_closed[0] && !reset_request_seen;
    end
  end

  // ==========================================================================
  // APB side: status, interrupt and counters
  // ==========================================================================

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;
  logic [2:0]  irq_clear;
  logic [15:0] snapshot_count;
  logic [15:0] stripe_count;
  logic [15:0] error_count;

  assign irq_clear = (write_access && select_irq_status && pstrb[0]) ? pwdata[2:0] : 3'b000;
  assign irq_status_next = (irq_status & ~irq_clear) | event_seen;
  assign irq_enable_next = (write_access && select_irq_enable && pstrb[0]) ? pwdata[2:0] : irq_enable;

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // counters
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      snapshot_count <= 16'd0;
      stripe_count   <= 16'd0;
      error_count    <= 16'd0;
    end else begin
      if (snapshot_counted) begin
        snapshot_count <= snapshot_count + 16'd1;
      end
      if (event_seen[STRIPE_DONE]) begin
        stripe_count <= stripe_count + 16'd1;
      end
      if (event_seen[MARKER_ERROR] && (error_count != 16'hFFFF)) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // APB side: read data
  // ==========================================================================

  typedef enum logic [3:0] {
    READ_ZERO,
    READ_ID,
    READ_STATUS,
    READ_IRQ_STATUS,
    READ_IRQ_ENABLE,
    READ_GAIN_LIMIT,
    READ_VAR_FLOOR,
    READ_DEFAULT_GAIN,
    READ_SNAPSHOT_COUNT,
    READ_STRIPE_COUNT,
    READ_ERROR_COUNT
  } read_select_t;

  // ID: block code and revision
  logic [15:0] revision;

  pansharp_revision u_revision (
    .revision (revision)
  );

  read_select_t read_select;
  read_select_t read_select_next;

  always_comb begin
    read_select_next = READ_ZERO;
    unique case (1'b1)
      select_id:             read_select_next = READ_ID;
      select_status:         read_select_next = READ_STATUS;
      select_irq_status:     read_select_next = READ_IRQ_STATUS;
      select_irq_enable:     read_select_next = READ_IRQ_ENABLE;
      select_gain_limit:     read_select_next = READ_GAIN_LIMIT;
      select_var_floor:      read_select_next = READ_VAR_FLOOR;
      select_default_gain:   read_select_next = READ_DEFAULT_GAIN;
      select_snapshot_count: read_select_next = READ_SNAPSHOT_COUNT;
      select_stripe_count:   read_select_next = READ_STRIPE_COUNT;
      select_error_count:    read_select_next = READ_ERROR_COUNT;
      default:               read_select_next = READ_ZERO;
    endcase
  end

  // The decode is registered in the setup phase and in wait states, so that
  // prdata and pslverr leave registers and a short multiplexer within the
  // 9 ns budgets at both ends.
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      read_select <= READ_ZERO;
      pslverr     <= 1'b0;
    end else if (psel && !(penable && pready)) begin
      read_select <= read_select_next;
      pslverr     <= !address_listed;
    end
  end

  always_comb begin
    prdata = 32'd0;
    unique case (read_select)
      READ_ID:             prdata = {BLOCK_CODE, revision};
      READ_STATUS:         prdata[2:0] = {commit_pending, busy_seen, !core_running_seen};
      READ_IRQ_STATUS:     prdata[2:0] = irq_status;
      READ_IRQ_ENABLE:     prdata[2:0] = irq_enable;
      READ_GAIN_LIMIT:     prdata[15:0] = shadow_gain_limit;
      READ_VAR_FLOOR:      prdata = shadow_var_floor;
      READ_DEFAULT_GAIN:   prdata[15:0] = shadow_default_gain;
      READ_SNAPSHOT_COUNT: prdata[15:0] = snapshot_count;
      READ_STRIPE_COUNT:   prdata[15:0] = stripe_count;
      READ_ERROR_COUNT:    prdata[15:0] = error_count;
      default:             prdata = 32'd0;
    endcase
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  snapshot_request_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    snapshot_request && !snapshot_done |=> snapshot_request
  );

  snapshot_request_released: assert property (
    @(posedge clk) disable iff (!rst_n)
    snapshot_done |=> !snapshot_request
  );

  committed_set_held: assert property (
    @(posedge pclk) disable iff (!presetn_sync)
    snapshot_window |=> $stable({committed_gain_limit, committed_var_floor, committed_default_gain})
  );

  four_phase_request: assert property (
    @(posedge clk) disable iff (!rst_n)
    !snapshot_cross_request && snapshot_acknowledge_seen |=> !snapshot_cross_request
  );

endmodule
