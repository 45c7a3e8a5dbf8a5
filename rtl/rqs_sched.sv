// ============================================================================
// rqs_sched.sv  Ring state, bin class order and per-cycle decision
// ============================================================================

module rqs_sched
  import rqs_pkg::*;
#(
  parameter int NUM_BINS = NUM_BINS_DEFAULT
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Enqueue claim at E2
  input  logic                        e2_valid,
  input  class_t                      e2_class,
  input  logic [$clog2(NUM_BINS)-1:0] e2_bin,
  output logic                        e2_pass,

  // Enqueue write at E3
  input  logic                        e3_valid,
  input  class_t                      e3_class,
  input  logic [$clog2(NUM_BINS)-1:0] e3_bin,
  input  logic [63:0]                 e3_entry,
  output logic                        e3_write,

  // Steal-in parking register
  input  logic                        park_waiting,
  input  logic                        park_claimed,
  input  class_t                      park_class,
  input  logic [$clog2(NUM_BINS)-1:0] park_bin,
  input  logic [63:0]                 park_entry,
  output logic                        park_claim,
  output logic                        park_write,

  // Requeue of a yielded victim
  input  logic                        requeue_valid,
  input  class_t                      requeue_class,
  input  logic [$clog2(NUM_BINS)-1:0] requeue_bin,
  input  logic [63:0]                 requeue_entry,

  // Reservation released by a finished victim
  input  logic                        release_valid,
  input  class_t                      release_class,
  input  logic [$clog2(NUM_BINS)-1:0] release_bin,

  // Decision inputs
  input  logic                        idle_any,
  input  logic                        victim_ok,
  input  class_t                      victim_class,
  input  logic [$clog2(NUM_BINS)-1:0] victim_bin,
  input  logic                        dispatch_room,
  input  logic                        steal_pending,

  // Decision
  output logic                        do_dispatch,
  output logic                        do_preempt,
  output logic                        do_give,
  output logic                        do_refuse,
  output logic                        rings_empty,

  // Head entry at D1
  output logic [63:0]                 head_entry
);

  localparam int BIN_W   = $clog2(NUM_BINS);
  localparam int DEPTH   = RING_ENTRIES / NUM_BINS;
  localparam int SLOT_W  = $clog2(DEPTH);
  localparam int OCC_W   = $clog2(DEPTH + 1);
  localparam int ORDER_N = NUM_CLASSES * DEPTH;
  localparam int RINGS   = NUM_CLASSES * NUM_BINS;

  typedef logic [BIN_W-1:0]               bin_t;
  typedef logic [SLOT_W-1:0]              slot_t;
  typedef logic [OCC_W-1:0]               occ_t;
  typedef logic [$clog2(RINGS)-1:0]       ring_t;
  typedef logic [$clog2(ORDER_N)-1:0]     order_ptr_t;
  typedef logic [$clog2(ORDER_N + 1)-1:0] count_t;

  // ==========================================================================
  // State
  // ==========================================================================

  // Ring pointers and claimed slots, index class * NUM_BINS + bin
  slot_t ring_head [RINGS];
  slot_t ring_tail [RINGS];
  occ_t  ring_occupied [RINGS];

  // Per-bin class order, a circular buffer from head to tail
  class_t              order_class [NUM_BINS][ORDER_N];
  class_t              front_class [NUM_BINS];
  order_ptr_t          order_head [NUM_BINS];
  order_ptr_t          order_tail [NUM_BINS];
  count_t              order_count [NUM_BINS];
  logic [NUM_BINS-1:0] bin_nonempty;

  function automatic ring_t ring_index(input class_t ring_class, input bin_t bin);
    return {ring_class, bin};
  endfunction

  // ==========================================================================
  // Room flags
  // ==========================================================================

  logic [RINGS-1:0] room_one;
  logic [RINGS-1:0] room_two;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      room_one[r] = (ring_occupied[r] < occ_t'(DEPTH));
      room_two[r] = (ring_occupied[r] < occ_t'(DEPTH - 1));
    end
  end

  // ==========================================================================
  // Write ports, requeue first, then steal-in, then enqueue
  // ==========================================================================

  always_comb begin
    park_write = park_claimed;
    if (requeue_valid && (requeue_class == park_class)) begin
      park_write = 1'b0;
    end
  end

  // One append per bin and cycle, so a steal-in also holds E3 on its bin
  always_comb begin
    e3_write = e3_valid;
    if (requeue_valid && (requeue_class == e3_class)) begin
      e3_write = 1'b0;
    end
    if (park_write && ((park_class == e3_class) || (park_bin == e3_bin))) begin
      e3_write = 1'b0;
    end
  end

  // Appends, at most one per bin
  logic [NUM_BINS-1:0] park_append;
  logic [NUM_BINS-1:0] append_onehot;
  class_t              append_class [NUM_BINS];

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      park_append[b]   = park_write && (park_bin == bin_t'(b));
      append_onehot[b] = park_append[b] || (e3_write && (e3_bin == bin_t'(b)));
      append_class[b]  = park_append[b] ? park_class : e3_class;
    end
  end

  // ==========================================================================
  // Find-first over the nonempty bins
  // ==========================================================================

  logic [NUM_BINS-1:0] best_onehot;
  logic                any_nonempty;
  bin_t                best_bin;
  slot_t               front_head [NUM_BINS];
  class_t              best_class;
  slot_t               best_slot;

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      front_head[b]   = '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (front_class[b] == class_t'(c)) begin
          front_head[b] = ring_head[c * NUM_BINS + b];
        end
      end
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int b = 0; b < NUM_BINS; b++) begin
      best_onehot[b] = bin_nonempty[b] && !seen;
      seen = seen || bin_nonempty[b];
    end
    any_nonempty = seen;
  end

  // Selected ring, AND-OR on the one-hot bin
  always_comb begin
    best_bin   = '0;
    best_class = '0;
    best_slot  = '0;
    for (int b = 0; b < NUM_BINS; b++) begin
      best_bin   = best_bin | (best_onehot[b] ? bin_t'(b) : bin_t'(0));
      best_class = best_class | (best_onehot[b] ? front_class[b] : class_t'(0));
      best_slot  = best_slot | (best_onehot[b] ? front_head[b] : slot_t'(0));
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic [NUM_BINS-1:0] below_victim;
  logic [NUM_BINS-1:0] requeue_bin_onehot;
  logic                any_below;
  logic                blocked;
  logic                available;
  ring_t               victim_ring;
  logic                victim_room;
  logic                victim_room_two;
  logic                fire;

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      below_victim[b]       = (bin_t'(b) < victim_bin);
      requeue_bin_onehot[b] = requeue_valid && (requeue_bin == bin_t'(b));
    end
  end

  assign any_below       = |(bin_nonempty & below_victim);
  assign victim_ring     = ring_index(victim_class, victim_bin);
  assign victim_room     = room_one[victim_ring];
  assign victim_room_two = room_two[victim_ring];

  // A requeue being written to the best bin holds this cycle's selection,
  // because the victim goes ahead of the current front.
  assign blocked   = |(best_onehot & requeue_bin_onehot);
  assign available = any_nonempty && !blocked;

  assign do_dispatch = available && idle_any && dispatch_room;
  assign do_give     = available && !idle_any && steal_pending;
  assign do_refuse   = steal_pending && (idle_any || !any_nonempty);
  assign do_preempt  = available && !idle_any && !steal_pending && any_below &&
                       victim_ok && victim_room && dispatch_room;
  assign fire        = do_dispatch || do_give || do_preempt;
  assign rings_empty = !any_nonempty;

  // ==========================================================================
  // Slot claims, the preempt first
  // ==========================================================================

  ring_t e2_ring;
  ring_t park_ring;
  logic  e2_room;

  assign e2_ring   = ring_index(e2_class, e2_bin);
  assign park_ring = ring_index(park_class, park_bin);

  always_comb begin
    e2_room = room_one[e2_ring];
    if (do_preempt && (e2_ring == victim_ring) && !victim_room_two) begin
      e2_room = 1'b0;
    end
    e2_pass = e2_valid && e2_room && (!e3_valid || e3_write);
  end

  always_comb begin
    park_claim = park_waiting && room_one[park_ring];
    if (e2_valid && (e2_ring == park_ring)) begin
      park_claim = 1'b0;
    end
    if (do_preempt && (victim_ring == park_ring)) begin
      park_claim = 1'b0;
    end
  end

  // ==========================================================================
  // Ring state update
  // ==========================================================================

  ring_t requeue_ring;
  ring_t e3_ring;
  ring_t release_ring;

  assign requeue_ring = ring_index(requeue_class, requeue_bin);
  assign e3_ring      = ring_index(e3_class, e3_bin);
  assign release_ring = ring_index(release_class, release_bin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < RINGS; r++) begin
        ring_head[r]     <= '0;
        ring_tail[r]     <= '0;
        ring_occupied[r] <= '0;
      end
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        logic pop;
        logic push_front;
        logic append;
        logic [1:0] claims;
        logic [1:0] frees;

        pop        = fire && best_onehot[r % NUM_BINS] &&
                     (front_class[r % NUM_BINS] == class_t'(r / NUM_BINS));
        push_front = requeue_valid && (requeue_ring == ring_t'(r));
        append     = (e3_write && (e3_ring == ring_t'(r))) ||
                     (park_write && (park_ring == ring_t'(r)));
        claims     = 2'((e2_pass && (e2_ring == ring_t'(r)))) +
                     2'((do_preempt && (victim_ring == ring_t'(r)))) +
                     2'((park_claim && (park_ring == ring_t'(r))));
        frees      = 2'(pop) + 2'((release_valid && (release_ring == ring_t'(r))));

        if (pop) begin
          ring_head[r] <= ring_head[r] + 1'b1;
        end
        if (push_front) begin
          ring_head[r] <= ring_head[r] - 1'b1;
        end
        if (append) begin
          ring_tail[r] <= ring_tail[r] + 1'b1;
        end
        ring_occupied[r] <= ring_occupied[r] + occ_t'(claims) - occ_t'(frees);
      end
    end
  end

  // ==========================================================================
  // Class order update
  // ==========================================================================

  // Class behind the front, the next front after a pop
  class_t second_class [NUM_BINS];

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      second_class[b] = order_class[b][order_ptr_t'(order_head[b] + 1'b1)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BINS; b++) begin
        order_head[b]   <= '0;
        order_tail[b]   <= '0;
        front_class[b]  <= '0;
        order_count[b]  <= '0;
        bin_nonempty[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < NUM_BINS; b++) begin
        logic   pop;
        logic   push_front;
        count_t count_next;

        pop        = fire && best_onehot[b];
        push_front = requeue_bin_onehot[b];
        count_next = order_count[b] - count_t'(pop) + count_t'(push_front) + count_t'(append_onehot[b]);

        if (pop) begin
          order_head[b] <= order_head[b] + 1'b1;
        end
        if (push_front) begin
          order_head[b] <= order_head[b] - 1'b1;
        end
        if (append_onehot[b]) begin
          order_tail[b] <= order_tail[b] + 1'b1;
        end

        // Front class kept in a flop, off the decision path
        if (push_front) begin
          front_class[b] <= requeue_class;
        end else if (pop) begin
          front_class[b] <= (order_count[b] == count_t'(1)) ? append_class[b] : second_class[b];
        end else if ((order_count[b] == '0) && append_onehot[b]) begin
          front_class[b] <= append_class[b];
        end
        order_count[b]  <= count_next;
        bin_nonempty[b] <= (count_next != '0);
      end
    end
  end

  // A front push writes ahead of the head, an append at the tail
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BINS; b++) begin
      order_ptr_t ahead;

      ahead = order_head[b] - 1'b1;
      for (int i = 0; i < ORDER_N; i++) begin
        if (requeue_bin_onehot[b] && (ahead == order_ptr_t'(i))) begin
          order_class[b][i] <= requeue_class;
        end else if (append_onehot[b] && (order_tail[b] == order_ptr_t'(i))) begin
          order_class[b][i] <= append_class[b];
        end
      end
    end
  end

  // ==========================================================================
  // Class SRAMs
  // ==========================================================================

  logic [63:0] read_data [NUM_CLASSES];
  class_t      head_class;
  slot_t       e3_slot;
  slot_t       park_slot;
  slot_t       requeue_slot;

  assign e3_slot      = ring_tail[e3_ring];
  assign park_slot    = ring_tail[park_ring];
  assign requeue_slot = ring_head[requeue_ring] - 1'b1;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic        read_enable;

    always_comb begin
      write_enable  = 1'b0;
      write_address = '0;
      write_data    = e3_entry;
      if (e3_write && (e3_class == class_t'(c))) begin
        write_enable  = 1'b1;
        write_address = {e3_bin, e3_slot};
        write_data    = e3_entry;
      end
      if (park_write && (park_class == class_t'(c))) begin
        write_enable  = 1'b1;
        write_address = {park_bin, park_slot};
        write_data    = park_entry;
      end
      if (requeue_valid && (requeue_class == class_t'(c))) begin
        write_enable  = 1'b1;
        write_address = {requeue_bin, requeue_slot};
        write_data    = requeue_entry;
      end
    end

    assign read_enable = fire && (best_class == class_t'(c));

    rqs_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  ({best_bin, best_slot}),
      .read_data     (read_data[c]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      head_class <= best_class;
    end
  end

  assign head_entry = read_data[head_class];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Held-reset flag
`ifndef SYNTHESIS
  logic reset_seen;

  rqs_reset_seen u_reset_seen (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen (reset_seen)
  );

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(do_preempt && do_dispatch));
      assert (!(e2_pass && !room_one[e2_ring]));
      assert (!(park_claim && park_claimed));
    end
  end

  for (genvar r = 0; r < RINGS; r++) begin : g_ring_check
    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (ring_occupied[r] <= occ_t'(DEPTH));
      end
    end
  end

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_bin_check
    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (order_count[b] <= count_t'(ORDER_N));
        assert ((order_count[b] == '0) || (front_class[b] == order_class[b][order_head[b]]));
        assert (!(fire && best_onehot[b] && requeue_bin_onehot[b]));
      end
    end
  end

  // Same-address read and write is undefined in the macro. The check sits
  // here and not in the SRAM wrapper, which has no reset.
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_sram_check
    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(g_class[c].read_enable && g_class[c].write_enable && ({best_bin, best_slot} == g_class[c].write_address)));
      end
    end
  end
`endif

endmodule
