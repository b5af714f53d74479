// Update crossbar
module regen_crossbar (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   request,
  input  logic [39:0]  request_pair,
  input  logic [3:0]   request_generation,
  input  logic [207:0] request_chips,
  output logic [3:0]   grant,

  input  logic [3:0]   room_one,
  input  logic [3:0]   room_two,
  output logic [3:0]   write0_valid,
  output logic [251:0] write0_entry,
  output logic [3:0]   write1_valid,
  output logic [251:0] write1_entry
);

  localparam int LANES = regen_pkg::LANES;
  localparam int PARTITIONS = regen_pkg::PARTITIONS;
  localparam int ENTRY = 63;

  // Queue entry of each lane: lane, generation, local pair, chips
  logic [ENTRY-1:0] lane_entry [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_entry[i] = {2'(i), request_generation[i], request_pair[10*i + 2 +: 8], request_chips[52*i +: 52]};
    end
  end

  // Pick up to two lanes per partition, round robin from the pointer
  logic [1:0] pointer [PARTITIONS];
  logic       first_found [PARTITIONS];
  logic       second_found [PARTITIONS];
  logic [1:0] first_lane [PARTITIONS];
  logic [1:0] second_lane [PARTITIONS];
  logic [1:0] candidate;

  always_comb begin
    for (int j = 0; j < PARTITIONS; j++) begin
      first_found[j] = 1'b0;
      second_found[j] = 1'b0;
      first_lane[j] = 2'd0;
      second_lane[j] = 2'd0;
      for (int k = 0; k < LANES; k++) begin
        candidate = 2'(pointer[j] + 2'(k));
        if (request[candidate] && (request_pair[10*candidate +: 2] == 2'(j))) begin
          if (!first_found[j]) begin
            first_found[j] = 1'b1;
            first_lane[j] = candidate;
          end else if (!second_found[j]) begin
            second_found[j] = 1'b1;
            second_lane[j] = candidate;
          end
        end
      end
      write0_valid[j] = first_found[j] && room_one[j];
      write1_valid[j] = second_found[j] && room_two[j];
    end
  end

  always_comb begin
    grant = 4'd0;
    for (int j = 0; j < PARTITIONS; j++) begin
      if (write0_valid[j]) begin
        grant[first_lane[j]] = 1'b1;
      end
      if (write1_valid[j]) begin
        grant[second_lane[j]] = 1'b1;
      end
    end
  end

  // Steer the winners onto the two write ports of each queue
  always_comb begin
    for (int j = 0; j < PARTITIONS; j++) begin
      write0_entry[ENTRY*j +: ENTRY] = lane_entry[first_lane[j]];
      write1_entry[ENTRY*j +: ENTRY] = lane_entry[second_lane[j]];
    end
  end

  // Move each pointer past its last winner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < PARTITIONS; j++) begin
        pointer[j] <= 2'd0;
      end
    end else begin
      for (int j = 0; j < PARTITIONS; j++) begin
        if (write1_valid[j]) begin
          pointer[j] <= second_lane[j] + 2'd1;
        end else if (write0_valid[j]) begin
          pointer[j] <= first_lane[j] + 2'd1;
        end
      end
    end
  end

endmodule
