module equipped_list (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][19:0] calendar,
  input  logic [3:0][1:0]  phy_map,
  output logic [79:0][1:0] list_port,
  output logic [3:0][4:0]  port_count,
  output logic [6:0]       count,
  output logic [2:0]       count_min,
  output logic [4:0][6:0]  count_less,
  output logic [4:0][2:0]  count_less_min,
  output logic             valid
);

  logic [3:0][19:0] calendar_seen;
  logic [3:0][1:0]  map_seen;
  logic             changed;
  logic             restarted;
  logic             restart;
  logic             building;
  logic             finishing;
  logic [4:0]       position;
  logic [3:0][19:0] slot_bits;
  logic [6:0]       length;
  logic [3:0][1:0]  ports;
  logic [2:0]       number;

  // change detect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed <= 1'b1;
      restarted <= 1'b0;
    end else begin
      changed <= (calendar != calendar_seen) || (phy_map != map_seen);
      restarted <= restart;
    end
  end

  // the compare is one cycle old, so skip the cycle after a restart
  assign restart = changed && !restarted;

  // equipped places of one slot, in place order
  always_comb begin
    ports = '0;
    number = '0;
    for (int place = 0; place < 4; place++) begin
      if (slot_bits[map_seen[place]][0]) begin
        ports[number[1:0]] = map_seen[place];
        number = number + 3'd1;
      end
    end
  end

  // build one slot position a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_seen <= '0;
      map_seen <= '0;
      slot_bits <= '0;
      building <= 1'b0;
      finishing <= 1'b0;
      position <= '0;
      length <= '0;
      port_count <= '0;
      list_port <= '0;
      valid <= 1'b0;
    end else if (restart) begin
      calendar_seen <= calendar;
      map_seen <= phy_map;
      slot_bits <= calendar;
      building <= 1'b1;
      finishing <= 1'b0;
      position <= '0;
      length <= '0;
      port_count <= '0;
      valid <= 1'b0;
    end else if (building) begin
      for (int entry = 0; entry < 80; entry++) begin
        for (int rank = 0; rank < 4; rank++) begin
          if (entry >= rank && 3'(rank) < number && length == 7'(entry - rank)) begin
            list_port[entry] <= ports[rank];
          end
        end
      end
      for (int port = 0; port < 4; port++) begin
        port_count[port] <= port_count[port] + 5'(slot_bits[port][0]);
        slot_bits[port] <= slot_bits[port] >> 1;
      end
      length <= length + 7'(number);
      position <= position + 5'd1;
      if (position == 5'd19) begin
        building <= 1'b0;
        finishing <= 1'b1;
      end
    end else if (finishing) begin
      finishing <= 1'b0;
      valid <= 1'b1;
    end
  end

  // round length and its small differences
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      count_min <= '0;
      count_less <= '0;
      count_less_min <= '0;
    end else if (finishing) begin
      count <= length;
      count_min <= (length > 7'd4) ? 3'd4 : length[2:0];
      for (int step = 0; step < 5; step++) begin
        count_less[step] <= length - 7'(step);
        count_less_min[step] <= (length > 7'(step + 5)) ? 3'd5 : 3'(length - 7'(step));
      end
    end
  end

endmodule
