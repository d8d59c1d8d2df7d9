// ============================================================================
// rop_gate_hold_check.sv : slice clock enable under every beat
// ============================================================================

module rop_gate_hold_check #(
  parameter int SLICES = 4
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [SLICES-1:0] slice_rst_n,
  input  logic [SLICES-1:0] clk_en,
  input  logic [SLICES-1:0] app_valid,
  input  logic [SLICES-1:0] ret_valid,
  input  logic [SLICES-1:0] rsv_valid
);

  // A beat sits in the fan-out register after edge 2, in the slice input
  // register after edge 3, and in the order-list read and decision stages
  // after edges 4 and 5. Its write at edge 6 is the last edge it needs, so
  // the enable is checked in the four cycles from its arrival at the pins.
  localparam int STAGES = 4;

  // --------------------------------------------------------------------------
  // Beat history
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]             armed = '0;
  logic [SLICES-1:0][STAGES-2:0] beat_age;
  logic [SLICES-1:0][STAGES-2:0] traffic_age;

  longint checks         [SLICES];
  longint traffic_checks [SLICES];
  longint misses         [SLICES];

  initial begin
    for (int slice = 0; slice < SLICES; slice++) begin
      checks[slice]         = 0;
      traffic_checks[slice] = 0;
      misses[slice]         = 0;
    end
  end

  function automatic string stage_name(int age);
    case (age)
      0:       return "fan-out register";
      1:       return "slice input register";
      2:       return "order-list read stage";
      default: return "decision stage";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Enable check
  // --------------------------------------------------------------------------

  // The counts come from the assertion's own pass and fail actions, so a
  // build with assertions switched off reports no check and fails.
  always @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [STAGES-1:0] beats;
      logic [STAGES-1:0] traffic;
      int                youngest;

      beats    = {beat_age[slice], app_valid[slice] | ret_valid[slice] | rsv_valid[slice]};
      traffic  = {traffic_age[slice], app_valid[slice] | ret_valid[slice]};
      youngest = 0;
      for (int age = STAGES - 1; age >= 0; age--) begin
        if (beats[age]) begin
          youngest = age;
        end
      end

      if (!slice_rst_n[slice]) begin
        armed[slice]       <= 1'b1;
        beat_age[slice]    <= '0;
        traffic_age[slice] <= '0;
      end else begin
        beat_age[slice]    <= beats[STAGES-2:0];
        traffic_age[slice] <= traffic[STAGES-2:0];
        if (armed[slice] && !scan_en && beats != '0) begin
          assert (clk_en[slice]) begin
            checks[slice]++;
            if (traffic != '0) begin
              traffic_checks[slice]++;
            end
          end else begin
            misses[slice]++;
            $error("GATE_HOLD FAIL slice %0d at %0t: clk_en low with a beat in the %s", slice, $time,
                   stage_name(youngest));
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------

  // A slice that saw no append or return beat has not been checked for the
  // traffic hold, whatever its resolve beats gave.
  final begin
    int unchecked;
    unchecked = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("GATE_HOLD slice %0d checks %0d traffic %0d misses %0d", slice, checks[slice],
               traffic_checks[slice], misses[slice]);
      if (traffic_checks[slice] == 0) begin
        $display("GATE_HOLD FAIL slice %0d: no append or return beat checked", slice);
        unchecked++;
      end
    end
    if (misses.sum() != 0) begin
      $display("GATE_HOLD FAIL: clk_en low under %0d beats", misses.sum());
    end else if (unchecked == 0) begin
      $display("GATE_HOLD PASS");
    end
  end

endmodule

bind kewanee_rop rop_gate_hold_check u_gate_hold_check (
  .clk         (clk),
  .scan_en     (scan_en),
  .slice_rst_n ({u_slice3.rst_n, u_slice2.rst_n, u_slice1.rst_n, u_slice0.rst_n}),
  .clk_en      ({u_slice3.clk_en, u_slice2.clk_en, u_slice1.clk_en, u_slice0.clk_en}),
  .app_valid   ({u_slice3.app_valid, u_slice2.app_valid, u_slice1.app_valid, u_slice0.app_valid}),
  .ret_valid   ({u_slice3.ret_valid, u_slice2.ret_valid, u_slice1.ret_valid, u_slice0.ret_valid}),
  .rsv_valid   ({u_slice3.rsv_valid, u_slice2.rsv_valid, u_slice1.rsv_valid, u_slice0.rsv_valid})
);
