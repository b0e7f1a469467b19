// ============================================================================
// pansharp_in.sv    pan input buffer and MS input FIFO
// ============================================================================

module pansharp_in (
  input  logic        clk,
  input  logic        rst_n,

  // pan stream
  input  logic        pan_valid,
  output logic        pan_ready,
  input  logic [11:0] pan_data,
  input  logic        pan_eol,
  input  logic        pan_eos,

  // MS stream
  input  logic        ms_valid,
  output logic        ms_ready,
  input  logic [47:0] ms_data,

  // to the sequencer
  output logic [11:0] pan_head,
  output logic        pan_head_eol,
  output logic        pan_head_eos,
  output logic [1:0]  pan_count,
  input  logic        pan_pop,

  // to the MS writer
  output logic [47:0] ms_head,
  output logic        ms_head_valid,
  input  logic        ms_pop
);

  localparam int PAN_DEPTH = 3;
  localparam int MS_DEPTH  = 4;

  // ==========================================================================
  // Pan buffer
  // ==========================================================================

  logic [13:0] pan_entry [PAN_DEPTH];
  logic [13:0] pan_word;
  logic        pan_push;
  logic [1:0]  pan_kept;
  logic [1:0]  pan_count_next;

  assign pan_word = {pan_eos, pan_eol, pan_data};
  assign pan_push = pan_valid && pan_ready;
  assign pan_kept = pan_count - {1'b0, pan_pop};
  assign pan_count_next = pan_kept + {1'b0, pan_push};

  // Entry 0 is the head, and a pop shifts the others down, so the head
  // leaves a register with no select in front of the sequencer. The first
  // free entry takes the port word whenever pan_ready is high, so pan_valid,
  // which arrives late, reaches only the count.
  always_ff @(posedge clk) begin
    if (pan_ready && (pan_kept == 2'd0)) begin
      pan_entry[0] <= pan_word;
    end else if (pan_pop) begin
      pan_entry[0] <= pan_entry[1];
    end

    if (pan_ready && (pan_kept == 2'd1)) begin
      pan_entry[1] <= pan_word;
    end else if (pan_pop) begin
      pan_entry[1] <= pan_entry[2];
    end

    if (pan_ready && (pan_kept == 2'd2)) begin
      pan_entry[2] <= pan_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pan_count <= 2'd0;
      pan_ready <= 1'b0;
    end else begin
      pan_count <= pan_count_next;
      pan_ready <= (pan_count_next != 2'(PAN_DEPTH));
    end
  end

  assign pan_head     = pan_entry[0][11:0];
  assign pan_head_eol = pan_entry[0][12];
  assign pan_head_eos = pan_entry[0][13];

  // ==========================================================================
  // MS FIFO
  // ==========================================================================

  logic [47:0] ms_entry [MS_DEPTH];
  logic [1:0]  ms_write_pointer;
  logic [1:0]  ms_read_pointer;
  logic [2:0]  ms_count;
  logic [2:0]  ms_count_next;
  logic        ms_push;

  assign ms_push = ms_valid && ms_ready;
  assign ms_count_next = ms_count + {2'b00, ms_push} - {2'b00, ms_pop};

  // The free entry at the write pointer takes the port word whenever
  // ms_ready is high, and ms_valid only moves the pointer.
  always_ff @(posedge clk) begin
    if (ms_ready) begin
      ms_entry[ms_write_pointer] <= ms_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ms_write_pointer <= 2'd0;
      ms_read_pointer  <= 2'd0;
      ms_count         <= 3'd0;
      ms_ready         <= 1'b0;
    end else begin
      ms_write_pointer <= ms_write_pointer + {1'b0, ms_push};
      ms_read_pointer  <= ms_read_pointer + {1'b0, ms_pop};
      ms_count         <= ms_count_next;
      ms_ready         <= (ms_count_next != 3'(MS_DEPTH));
    end
  end

  assign ms_head       = ms_entry[ms_read_pointer];
  assign ms_head_valid = (ms_count != 3'd0);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  pan_pop_when_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    pan_pop |-> (pan_count != 2'd0)
  );

  ms_pop_when_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    ms_pop |-> ms_head_valid
  );

endmodule
