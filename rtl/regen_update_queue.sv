// Partition update queue and port register
module regen_update_queue #(
  parameter int DEPTH = regen_pkg::UPD_QUEUE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write0_valid,
  input  logic [62:0]  write0_entry,
  input  logic         write1_valid,
  input  logic [62:0]  write1_entry,
  output logic         room_one,
  output logic         room_two,
  output logic         busy,

  input  logic         window_half,
  input  logic [231:0] stream_fields,

  output logic         upd_valid,
  output logic         upd_half,
  output logic         upd_antenna,
  output logic [7:0]   upd_pair,
  output logic [12:0]  upd_chip0_i,
  output logic [12:0]  upd_chip0_q,
  output logic [12:0]  upd_chip1_i,
  output logic [12:0]  upd_chip1_q,
  output logic [11:0]  upd_tap_i,
  output logic [11:0]  upd_tap_q,
  output logic [3:0]   upd_shift
);

  localparam int POINTER = $clog2(DEPTH);

  initial begin
    assert (DEPTH % 2 == 0);
  end

  logic [62:0]        entry [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] write_second;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic               pop;
  logic [POINTER:0]   room;

  // Free entries, counting the one that leaves this cycle
  assign pop = (count != '0);
  assign room = (POINTER+1)'(DEPTH) - count + (POINTER+1)'(pop);
  assign room_one = (room != '0);
  assign room_two = (room > (POINTER+1)'(1));
  assign busy = pop || upd_valid;

  // Step a pointer with wrap at the depth
  function automatic logic [POINTER-1:0] step(input logic [POINTER-1:0] value);
    step = (value == POINTER'(DEPTH - 1)) ? '0 : value + POINTER'(1);
  endfunction

  assign write_second = step(write_pointer);

  // Steer the two writes by entry parity
  // The depth is even and the two writes go to adjacent entries, so each parity bank takes one
  // port at a time and the port select is shared by all entries of a bank.
  logic [62:0] bank_entry [2];

  assign bank_entry[0] = write_pointer[0] ? write1_entry : write0_entry;
  assign bank_entry[1] = write_pointer[0] ? write0_entry : write1_entry;

  // Write up to two entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if ((write0_valid && (write_pointer == POINTER'(e))) || (write1_valid && (write_second == POINTER'(e)))) begin
        entry[e] <= bank_entry[e % 2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write1_valid) begin
        write_pointer <= step(write_second);
      end else if (write0_valid) begin
        write_pointer <= write_second;
      end
      if (pop) begin
        read_pointer <= step(read_pointer);
      end
      count <= count + (POINTER+1)'(write0_valid) + (POINTER+1)'(write1_valid) - (POINTER+1)'(pop);
    end
  end

  // Look up the stream fields by lane and generation
  logic [62:0] head;
  logic [28:0] head_fields;

  assign head = entry[read_pointer];
  assign head_fields = stream_fields[29*head[62:60] +: 29];

  // Port register, one update a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_half <= 1'b0;
      upd_antenna <= 1'b0;
      upd_pair <= '0;
      upd_chip0_i <= '0;
      upd_chip0_q <= '0;
      upd_chip1_i <= '0;
      upd_chip1_q <= '0;
      upd_tap_i <= '0;
      upd_tap_q <= '0;
      upd_shift <= '0;
    end else begin
      upd_valid <= pop;
      if (pop) begin
        upd_half <= window_half;
        {upd_antenna, upd_tap_i, upd_tap_q, upd_shift} <= head_fields;
        upd_pair <= head[59:52];
        {upd_chip0_i, upd_chip0_q, upd_chip1_i, upd_chip1_q} <= head[51:0];
      end
    end
  end

endmodule
