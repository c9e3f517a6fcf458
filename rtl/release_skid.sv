// Release skid buffer

module release_skid
  import jx_pkg::BEAT_W;
(
  input  logic              clk,
  input  logic              clear,
  input  logic              scan_en,
  input  logic              reserve,
  input  logic              push,
  input  logic [BEAT_W-1:0] push_data,
  output logic              slot_free,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [BEAT_W-1:0] out_data
);

  // One slot is the head register on the port, the rest queue behind it
  localparam int SLOTS = 4;
  localparam int QUEUE_SLOTS = SLOTS - 1;

  logic [2:0] free_count;
  logic [1:0] queue_count;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic queue_empty;
  logic pop;
  logic head_open;
  logic head_load;
  logic queue_push;
  logic queue_pop;
  logic [QUEUE_SLOTS-1:0][BEAT_W-1:0] queue_data;
  logic [BEAT_W-1:0] head_next;

  assign queue_empty = queue_count == 2'd0;
  assign pop = out_valid & out_ready;
  assign head_open = ~out_valid | pop;
  assign head_load = head_open & (push | ~queue_empty);
  assign queue_pop = head_open & ~queue_empty;
  assign queue_push = push & ~(head_open & queue_empty);
  assign slot_free = free_count != 3'd0;

  // Count slots held from read issue to pop
  always_ff @(posedge clk) begin
    if (clear) begin
      free_count <= 3'(SLOTS);
      queue_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      out_valid <= 1'b0;
    end else begin
      free_count <= free_count - 3'(reserve) + 3'(pop);
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        write_pointer <= (write_pointer == 2'(QUEUE_SLOTS - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == 2'(QUEUE_SLOTS - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      if (head_open) begin
        out_valid <= push | ~queue_empty;
      end
    end
  end

  // Queue one beat per clock gate
  for (genvar s = 0; s < QUEUE_SLOTS; s++) begin : gen_slot
    logic slot_clock;
    logic [BEAT_W-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (write_pointer == 2'(s))),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data <= push_data;
    end

    assign queue_data[s] = data;
  end

  // Load the head from the queue, or straight from the read data
  logic head_clock;

  always_comb begin
    if (queue_empty) begin
      head_next = push_data;
    end else if (read_pointer == 2'd0) begin
      head_next = queue_data[0];
    end else if (read_pointer == 2'd1) begin
      head_next = queue_data[1];
    end else begin
      head_next = queue_data[2];
    end
  end

  // Clear the head with the rest, so that no rel_ output is unknown after a reset
  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load | clear),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (clear) begin
      out_data <= '0;
    end else begin
      out_data <= head_next;
    end
  end

endmodule
