module toggle_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             clk_source,
  input  logic             rst_source_n,
  input  logic             destination_in_reset,
  input  logic [WIDTH-1:0] source_data,
  input  logic             clk_destination,
  input  logic             rst_destination_n,
  input  logic             source_in_reset,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_valid
);

  localparam int SETTLE = 16;

  logic             request;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held_data;
  logic             resend;
  logic [4:0]       settle_count;
  logic             idle;
  logic             send;

  logic             request_sync;
  logic             request_seen;
  logic             acknowledge;
  logic             capture;
  logic             captured;

  // source side
  bit_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk_source),
    .rst_n    (rst_source_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign idle = (acknowledge_sync == request) && (settle_count == '0) && !destination_in_reset;
  assign send = idle && (resend || (source_data != held_data));

  always_ff @(posedge clk_source) begin
    if (!rst_source_n || destination_in_reset) begin
      request <= 1'b0;
      resend <= 1'b1;
      settle_count <= 5'(SETTLE);
    end else begin
      if (settle_count != '0) begin
        settle_count <= settle_count - 5'd1;
      end
      if (send) begin
        request <= ~request;
        resend <= 1'b0;
      end
    end
  end

  // held stable until the acknowledge returns
  always_ff @(posedge clk_source) begin
    if (!rst_source_n) begin
      held_data <= '0;
    end else if (send) begin
      held_data <= source_data;
    end
  end

  // destination side
  bit_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk_destination),
    .rst_n    (rst_destination_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // one more stage on the toggle so that source_in_reset, which is asserted
  // without waiting for a source edge, always wins the race against the
  // toggle cleared by a source reset
  always_ff @(posedge clk_destination) begin
    if (!rst_destination_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign capture = (request_seen != acknowledge) && !source_in_reset;

  always_ff @(posedge clk_destination) begin
    if (!rst_destination_n || source_in_reset) begin
      acknowledge <= 1'b0;
      captured <= 1'b0;
    end else if (capture) begin
      acknowledge <= request_seen;
      captured <= 1'b1;
    end
  end

  assign destination_valid = captured && !source_in_reset;

  always_ff @(posedge clk_destination) begin
    if (!rst_destination_n) begin
      destination_data <= '0;
    end else if (capture) begin
      destination_data <= held_data;
    end
  end

endmodule
