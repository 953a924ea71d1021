// Configuration and status registers

module cmpr_regs #(
  parameter int RICE_BLOCK = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_valid,
  input  logic [3:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        event_accepted,
  input  logic        event_refused,
  input  logic        event_protocol,
  input  logic        event_abort,
  input  logic        event_dropped,
  output logic [9:0]  length,
  output logic        clear_history,
  output logic [31:0] status_word0,
  output logic [31:0] status_word1,
  output logic [31:0] status_word2,
  output logic [31:0] status_word3
);

  localparam logic [3:0] ADDRESS_LENGTH = 4'd0;
  localparam logic [3:0] ADDRESS_CONTROL = 4'd1;
  localparam logic [15:0] MAX_LENGTH = 16'd768;
  localparam logic [9:0] RESET_LENGTH = 10'd768;
  localparam logic [3:0] BLOCK = 4'(RICE_BLOCK);
  localparam int COUNTERS = 5;

  // Decode the write
  logic write_length;
  logic write_control;
  logic length_legal;
  logic write_error;

  assign write_length = write_valid && (write_address == ADDRESS_LENGTH);
  assign write_control = write_valid && (write_address == ADDRESS_CONTROL);
  assign length_legal = !write_data[0] && (write_data >= 16'd2) && (write_data <= MAX_LENGTH);
  assign write_error = write_valid && !write_control && !(write_length && length_legal);

  // LENGTH
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      length <= RESET_LENGTH;
    end else if (write_length && length_legal) begin
      length <= write_data[9:0];
    end
  end

  // Command pulses and the write error, one cycle after the write so that
  // they line up with the ingress event pulses
  logic clear_counters;
  logic write_error_late;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_history <= 1'b0;
      clear_counters <= 1'b0;
      write_error_late <= 1'b0;
    end else begin
      clear_history <= write_control && write_data[0];
      clear_counters <= write_control && write_data[1];
      write_error_late <= write_error;
    end
  end

  // Saturating counters
  logic [COUNTERS-1:0] increment;
  logic [15:0] counter [COUNTERS];

  assign increment[0] = event_accepted;
  assign increment[1] = event_abort;
  assign increment[2] = event_dropped;
  assign increment[3] = event_protocol || write_error_late;
  assign increment[4] = event_refused;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!reset_n || clear_counters) begin
        counter[i] <= 16'd0;
      end else if (increment[i] && (counter[i] != 16'hffff)) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // Status words
  assign status_word0 = {8'h5c, 4'd0, BLOCK, 6'd0, length};
  assign status_word1 = {counter[0], counter[1]};
  assign status_word2 = {counter[2], counter[3]};
  assign status_word3 = {counter[4], 16'd0};

endmodule
