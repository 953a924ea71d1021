// Sample bus ingress

module cmpr_ingress #(
  parameter int RICE_BLOCK = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        smp_valid,
  input  logic [27:0] smp_data,
  input  logic [9:0]  length,
  output logic        beat_valid,
  output logic [3:0]  beat_channel,
  output logic [8:0]  beat_index,
  output logic [9:0]  beat_sample0,
  output logic [9:0]  beat_sample1,
  output logic        beat_first,
  output logic        fire_end,
  output logic [12:0] fire_beats,
  output logic [9:0]  fire_length,
  output logic        write_valid,
  output logic [3:0]  write_address,
  output logic [15:0] write_data,
  output logic        status_request,
  output logic        event_accepted,
  output logic        event_refused,
  output logic        event_protocol
);

  localparam int GAP_MIN = 32 * RICE_BLOCK + 64;
  localparam logic [8:0] GAP_LOAD = 9'(GAP_MIN - 1);
  localparam logic [2:0] KIND_SAMPLE = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_STATUS = 3'd2;

  typedef enum logic [1:0] {
    READY  = 2'd0,
    FIRING = 2'd1,
    GAP    = 2'd2
  } state_t;

  // Port registers
  logic        port_valid;
  logic [27:0] port_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= smp_data;
  end

  // Decode the packet
  logic [2:0] kind;
  logic       start;
  logic [3:0] channel;
  logic       is_sample;
  logic       is_reserved;

  assign kind = port_data[27:25];
  assign start = port_data[24];
  assign channel = port_data[23:20];
  assign is_sample = port_valid && (kind == KIND_SAMPLE);
  assign is_reserved = port_valid && (kind > KIND_STATUS);

  // Firing state
  state_t      state;
  logic [12:0] beat_count;
  logic [8:0]  gap_count;
  logic        in_order;
  logic        last_beat;
  logic        accept_start;
  logic        accept_beat;
  logic        normal_end;
  logic        end_event;
  logic        refuse;
  logic        protocol;

  assign in_order = channel == beat_count[3:0];
  assign last_beat = beat_count == {fire_length - 10'd1, 3'b111};
  assign accept_start = is_sample && start && (channel == 4'd0) && (state == READY);
  assign accept_beat = is_sample && !start && in_order && (state == FIRING);
  assign normal_end = accept_beat && last_beat;
  assign end_event = normal_end || (port_valid && !accept_beat && (state == FIRING));
  assign refuse = is_sample && start && (state != READY);
  assign protocol = is_reserved
                 || (is_sample && start && (channel != 4'd0) && (state == READY))
                 || (is_sample && !start && !in_order && (state == FIRING));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= READY;
    end else if (end_event) begin
      state <= GAP;
    end else if (accept_start) begin
      state <= FIRING;
    end else if ((state == GAP) && (gap_count == 9'd1)) begin
      state <= READY;
    end
  end

  // Count the gap from the end event, so that a start beat G cycles later is taken
  always_ff @(posedge clk) begin
    if (end_event) begin
      gap_count <= GAP_LOAD;
    end else if (state == GAP) begin
      gap_count <= gap_count - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_start) begin
      beat_count <= 13'd1;
      fire_length <= length;
    end else if (accept_beat) begin
      beat_count <= beat_count + 13'd1;
    end
  end

  // Beat stream and events
  logic status_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      fire_end <= 1'b0;
      status_pending <= 1'b0;
      status_request <= 1'b0;
      event_accepted <= 1'b0;
      event_refused <= 1'b0;
      event_protocol <= 1'b0;
    end else begin
      beat_valid <= accept_start || accept_beat;
      beat_first <= accept_start;
      fire_end <= end_event;
      status_pending <= port_valid && (kind == KIND_STATUS);
      status_request <= status_pending;
      event_accepted <= accept_start;
      event_refused <= refuse;
      event_protocol <= protocol;
    end
  end

  always_ff @(posedge clk) begin
    beat_channel <= channel;
    beat_index <= accept_start ? 9'd0 : beat_count[12:4];
    beat_sample0 <= port_data[9:0];
    beat_sample1 <= port_data[19:10];
    fire_beats <= normal_end ? {fire_length, 3'b000} : beat_count;
  end

  // Register writes go straight to the registers, so that a start beat in
  // the next cycle takes the new LENGTH
  assign write_valid = port_valid && (kind == KIND_WRITE);
  assign write_address = port_data[19:16];
  assign write_data = port_data[15:0];

endmodule
