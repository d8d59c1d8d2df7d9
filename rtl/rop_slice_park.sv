// ============================================================================
// rop_slice_park.sv : park buffer, blocker broadcast and drain select
// ============================================================================

module rop_slice_park
  import rop_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Retire at the input register, owner of its bank two cycles later
  input  logic              iret_valid,
  input  logic              iret_bank,

  // Insertion by a retire that parks
  input  logic              ins_valid,
  input  logic [7:0]        ins_qaddr,
  input  logic [1:0]        ins_slot,
  input  logic [3:0]        ins_mask,
  input  logic [3:0]        ins_blockers,
  output logic [PARK_W-1:0] ins_index,

  // Early retire into a reserved entry
  input  logic              early_valid,
  input  logic [PARK_W-1:0] early_index,
  input  logic [3:0]        early_mask,

  // Slot freed by a retire that parks nothing
  input  logic              ret_bc_valid,
  input  logic [7:0]        ret_bc_qaddr,
  input  logic [1:0]        ret_bc_slot,

  // Park color write
  input  logic              color_wr_valid,
  input  logic [PARK_W-1:0] color_wr_index,
  input  logic [127:0]      color_wr_data,

  // Reservation for a queued append
  input  logic              push_valid,
  input  logic [7:0]        push_qaddr,
  output logic [PARK_W-1:0] push_index,

  // Dequeue of a reserving append
  input  logic              deq_valid,
  input  logic              deq_arm,
  input  logic [PARK_W-1:0] deq_index,
  input  logic [7:0]        deq_qaddr,
  input  logic [1:0]        deq_slot,
  input  logic [3:0]        deq_blockers,

  // Slot freed by a drain
  output logic              drain_bc_valid,
  output logic [7:0]        drain_bc_qaddr,
  output logic [1:0]        drain_bc_slot,

  // Drain write to the sample store
  output logic              drain_valid,
  output logic [7:0]        drain_qaddr,
  output logic [3:0]        drain_mask,
  output logic [127:0]      drain_color,

  output logic              drain_credit,
  output logic              drain_req,
  output logic              idle,
  output logic              overflow
);

  // --------------------------------------------------------------------------
  // Entry metadata
  // --------------------------------------------------------------------------

  logic [PARK_DEPTH-1:0] busy;
  logic [PARK_DEPTH-1:0] armed;
  logic [7:0]            entry_qaddr    [PARK_DEPTH];
  logic [1:0]            entry_slot     [PARK_DEPTH];
  logic [3:0]            entry_mask     [PARK_DEPTH];
  logic [3:0]            entry_blockers [PARK_DEPTH];

  // Lowest set bit, found in groups of eight to keep the chain short
  function automatic logic [PARK_DEPTH-1:0] lowest_one(input logic [PARK_DEPTH-1:0] vector);
    logic [PARK_DEPTH-1:0]   result;
    logic [PARK_DEPTH/8-1:0] group_any;
    logic                    group_below;
    logic                    below;
    for (int g = 0; g < PARK_DEPTH / 8; g++) begin
      group_any[g] = |vector[8*g +: 8];
    end
    group_below = 1'b0;
    for (int g = 0; g < PARK_DEPTH / 8; g++) begin
      below = group_below;
      for (int i = 8 * g; i < 8 * g + 8; i++) begin
        result[i] = vector[i] & ~below;
        below     = below | vector[i];
      end
      group_below = group_below | group_any[g];
    end
    return result;
  endfunction

  function automatic logic [PARK_W-1:0] encode(input logic [PARK_DEPTH-1:0] onehot);
    logic [PARK_W-1:0] result;
    result = '0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      result = result | ({PARK_W{onehot[i]}} & PARK_W'(i));
    end
    return result;
  endfunction

  // Slots freed this cycle
  // Every blocker set written in a cycle drops the slots that are freed in
  // that cycle, because their broadcast does not reach an entry until it
  // has been written.
  function automatic logic [3:0] freed_now(input logic [7:0] qaddr);
    logic [3:0] result;
    result = '0;
    if (ret_bc_valid && ret_bc_qaddr == qaddr) begin
      result[ret_bc_slot] = 1'b1;
    end
    if (drain_bc_valid && drain_bc_qaddr == qaddr) begin
      result[drain_bc_slot] = 1'b1;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  logic [PARK_DEPTH-1:0] free;
  logic [PARK_DEPTH-1:0] ins_onehot;
  logic [PARK_DEPTH-1:0] push_onehot;
  logic [PARK_DEPTH-1:0] free_reversed;
  logic [PARK_DEPTH-1:0] push_onehot_reversed;
  logic [PARK_DEPTH-1:0] early_onehot;
  logic [PARK_DEPTH-1:0] deq_onehot;

  // Insertions take the lowest free entry and reservations the highest, so
  // both can allocate in one cycle.
  assign free                 = ~busy;
  assign ins_onehot           = lowest_one(free);
  assign push_onehot_reversed = lowest_one(free_reversed);

  for (genvar x = 0; x < PARK_DEPTH; x++) begin : g_reverse
    assign free_reversed[x] = free[PARK_DEPTH-1-x];
    assign push_onehot[x]   = push_onehot_reversed[PARK_DEPTH-1-x];
  end
  assign ins_index            = encode(ins_onehot);
  assign push_index           = encode(push_onehot);

  assign early_onehot = PARK_DEPTH'(early_valid) << early_index;
  assign deq_onehot   = PARK_DEPTH'(deq_valid) << deq_index;

  // --------------------------------------------------------------------------
  // Drain select
  // --------------------------------------------------------------------------

  logic [PARK_DEPTH-1:0] ready;
  logic [PARK_DEPTH-1:0] entry_bank;
  logic [PARK_DEPTH-1:0] ready_bank0;
  logic [PARK_DEPTH-1:0] ready_bank1;
  logic [PARK_DEPTH-1:0] choice;
  logic [PARK_DEPTH-1:0] select_onehot;
  logic                  bank0_open;
  logic                  bank1_open;
  logic                  take_bank1;
  logic                  select_valid;
  logic                  prefer_bank1;
  logic [PARK_W-1:0]     select_index;
  logic [7:0]            select_qaddr;
  logic [1:0]            select_slot;
  logic [3:0]            select_mask;

  for (genvar x = 0; x < PARK_DEPTH; x++) begin : g_ready
    assign ready[x]      = busy[x] & armed[x] & ~(|entry_blockers[x]);
    assign entry_bank[x] = entry_qaddr[x][0];
  end

  // The retire now at the input register writes its bank two cycles later,
  // in the cycle of this drain's sample-store write, so that bank is closed.
  assign bank0_open  = ~(iret_valid & ~iret_bank);
  assign bank1_open  = ~(iret_valid & iret_bank);
  assign ready_bank0 = ready & ~entry_bank & {PARK_DEPTH{bank0_open}};
  assign ready_bank1 = ready & entry_bank & {PARK_DEPTH{bank1_open}};

  assign take_bank1    = prefer_bank1 ? (|ready_bank1) : ~(|ready_bank0);
  assign choice        = take_bank1 ? ready_bank1 : ready_bank0;
  assign select_onehot = lowest_one(choice);
  assign select_valid  = |choice;
  assign select_index  = encode(select_onehot);

  always_comb begin
    select_qaddr = '0;
    select_slot  = '0;
    select_mask  = '0;
    for (int x = 0; x < PARK_DEPTH; x++) begin
      select_qaddr = select_qaddr | ({8{select_onehot[x]}} & entry_qaddr[x]);
      select_slot  = select_slot  | ({2{select_onehot[x]}} & entry_slot[x]);
      select_mask  = select_mask  | ({4{select_onehot[x]}} & entry_mask[x]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_bank1 <= 1'b0;
    end else if (select_valid) begin
      prefer_bank1 <= ~take_bank1;
    end
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  logic [3:0] ins_blockers_now;
  logic [3:0] deq_blockers_now;

  assign ins_blockers_now = ins_blockers & ~freed_now(ins_qaddr);
  assign deq_blockers_now = deq_blockers & ~freed_now(deq_qaddr);

  always_ff @(posedge clk) begin
    for (int x = 0; x < PARK_DEPTH; x++) begin

      // Broadcast
      if (drain_bc_valid && armed[x] && entry_qaddr[x] == drain_bc_qaddr) begin
        entry_blockers[x][drain_bc_slot] <= 1'b0;
      end
      if (ret_bc_valid && armed[x] && entry_qaddr[x] == ret_bc_qaddr) begin
        entry_blockers[x][ret_bc_slot] <= 1'b0;
      end

      // Drain
      if (select_onehot[x]) begin
        busy[x]  <= 1'b0;
        armed[x] <= 1'b0;
      end

      // Insertion
      if (ins_valid && ins_onehot[x]) begin
        busy[x]           <= 1'b1;
        armed[x]          <= 1'b1;
        entry_qaddr[x]    <= ins_qaddr;
        entry_slot[x]     <= ins_slot;
        entry_mask[x]     <= ins_mask;
        entry_blockers[x] <= ins_blockers_now;
      end

      // Reservation
      if (push_valid && push_onehot[x]) begin
        busy[x]        <= 1'b1;
        armed[x]       <= 1'b0;
        entry_qaddr[x] <= push_qaddr;
      end

      // Early retire
      if (early_onehot[x]) begin
        entry_mask[x] <= early_mask;
      end

      // Arm or release
      if (deq_onehot[x]) begin
        if (deq_arm) begin
          armed[x]          <= 1'b1;
          entry_slot[x]     <= deq_slot;
          entry_blockers[x] <= deq_blockers_now;
        end else begin
          busy[x] <= 1'b0;
        end
      end

      if (!rst_n) begin
        busy[x]  <= 1'b0;
        armed[x] <= 1'b0;
      end

    end
  end

  // --------------------------------------------------------------------------
  // Drain pipeline
  // --------------------------------------------------------------------------

  logic              read_valid;
  logic [PARK_W-1:0] read_index;
  logic [3:0]        read_mask;

  // The slot is freed in the park read cycle, one cycle before the drain's
  // sample-store write, so a younger write of the pixel decided after the
  // broadcast always lands behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      read_valid  <= select_valid;
      drain_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index     <= select_index;
    drain_bc_qaddr <= select_qaddr;
    drain_bc_slot  <= select_slot;
    read_mask      <= select_mask;
    drain_qaddr    <= drain_bc_qaddr;
    drain_mask     <= read_mask;
  end

  assign drain_bc_valid = read_valid;

  // --------------------------------------------------------------------------
  // Park color macros
  // --------------------------------------------------------------------------

  for (genvar half = 0; half < 2; half++) begin : g_color
    rop_rf_64x64 u_color (
      .clk     (clk),
      .rd_en   (read_valid),
      .rd_addr (6'(read_index)),
      .rd_data (drain_color[64*half +: 64]),
      .wr_en   (color_wr_valid),
      .wr_addr (6'(color_wr_index)),
      .wr_data (color_wr_data[64*half +: 64]),
      .wr_mask ('1)
    );
  end

  // Port check, armed by the first edge that sees the reset low (see the
  // outstanding map); simulation only.
`ifndef SYNTHESIS
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed) begin
      assert (!(read_valid && color_wr_valid && read_index == color_wr_index));
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Drain wait
  // --------------------------------------------------------------------------

  logic [3:0] wait_bank0;
  logic [3:0] wait_bank1;
  logic       blocked_bank0;
  logic       blocked_bank1;
  logic       served_bank0;
  logic       served_bank1;
  logic       starved_bank0;
  logic       starved_bank1;

  assign blocked_bank0 = ~bank0_open & (|(ready & ~entry_bank));
  assign blocked_bank1 = ~bank1_open & (|(ready & entry_bank));
  assign served_bank0  = select_valid & ~take_bank1;
  assign served_bank1  = select_valid & take_bank1;
  assign starved_bank0 = blocked_bank0 & (wait_bank0 == 4'd15);
  assign starved_bank1 = blocked_bank1 & (wait_bank1 == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n || served_bank0 || starved_bank0) begin
      wait_bank0 <= '0;
    end else if (blocked_bank0) begin
      wait_bank0 <= wait_bank0 + 4'd1;
    end
    if (!rst_n || served_bank1 || starved_bank1) begin
      wait_bank1 <= '0;
    end else if (blocked_bank1) begin
      wait_bank1 <= wait_bank1 + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_req <= 1'b0;
    end else begin
      drain_req <= starved_bank0 | starved_bank1;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign drain_credit = select_valid;
  assign idle         = ~(|busy) & ~read_valid & ~drain_valid;
  assign overflow     = ((ins_valid | push_valid) & ~(|free))
                      | (ins_valid & push_valid & (ins_onehot == push_onehot));

endmodule
