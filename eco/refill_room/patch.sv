// The refill rule of release 1.5 in the signals of release 1.4's layout that it joins: a refill
// two or more segments beyond its queue's head starts only while more frames are free than the
// reserve and one. Register outputs come in as their QN nets, since the scan flops have no Q.
// The layout is built at QUEUES = 12, whose reserve is REFILL_RESERVE (four), as in
// sq_frame_table.
module sq_eco_refill_room (
  input  logic        refill_go_d,
  input  logic [6:0]  free_count_n,
  input  logic [18:0] distance_cursor_n,
  output logic        refill_go_d_new
);

  localparam int FRAMES = 64;
  localparam int QUEUES = 12;
  localparam int REFILL_RESERVE = 4;
  localparam int RESERVE = FRAMES - 1 - 3 * QUEUES < REFILL_RESERVE ? FRAMES - 1 - 3 * QUEUES : REFILL_RESERVE;

  logic [6:0]  free_count;
  logic [8:0]  cursor_high;
  logic        cursor_carry;
  logic [8:0]  cursor_low;
  logic [17:0] whole;
  logic        refill_ahead_room;
  logic        two_ahead;

  assign free_count = ~free_count_n;
  // u_sched.distance_cursor is the split sum {high, carry, low} of 9, 1 and 9 bits
  assign {cursor_high, cursor_carry, cursor_low} = ~distance_cursor_n;

  assign refill_ahead_room = free_count > 7'(RESERVE + 1);

  // at_least(distance_cursor, 2) of sq_spill_sched
  assign whole = {cursor_high + 9'(cursor_carry), cursor_low};
  assign two_ahead = !whole[17] && (|whole[16:5] || whole[4:0] >= 5'd2);

  assign refill_go_d_new = refill_go_d && (refill_ahead_room || !two_ahead);

endmodule
