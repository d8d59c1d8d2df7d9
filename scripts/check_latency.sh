#!/bin/bash
# ============================================================================
# check_latency.sh : shader pin to sample store write latency
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${CHECK_RTL_DIR:-$root/rtl}
work=${CHECK_WORK:-$root/build/checks/latency}
limit=10

fail() {
  echo "check_latency FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -f "$rtl_dir/rop_pkg.sv" ] || fail "missing $rtl_dir/rop_pkg.sv"
[ -f "$rtl_dir/kewanee_rop.sv" ] || fail "missing $rtl_dir/kewanee_rop.sv"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_model" ] || fail "missing $cell_model"

sources=("$rtl_dir/rop_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/rop_pkg.sv" ] || sources+=("$file")
done
sources+=("$root"/sim/*.sv "$cell_model")

mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# The latency is measured on the RTL, because the control (clock gate
# enable, order state, write select) decides when the write happens, and no
# count of registers on one path shows that. Sign-off proves the netlist
# equal to the RTL.
#
# One quad at a time is appended, left to settle, and returned, so that no
# two operations contend. The write edge is the clock edge at which a
# sample-store macro takes the returned color, counted with the edge that
# captures the beat at the shader pins as edge 1.
cat > "$work/latency_tb.sv" << 'EOF'
`timescale 1ps/1ps

module latency_tb;
  import rop_pkg::*;

  localparam int QUADS = 3;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         rast_valid = 1'b0;
  logic         rast_flush = 1'b0;
  logic         rast_ready;
  logic [3:0]   rast_qx = '0;
  logic [3:0]   rast_qy = '0;
  logic [15:0]  rast_cov = '0;
  logic [9:0]   rast_seq = '0;
  logic         shd_valid = 1'b0;
  logic         shd_ready;
  logic [3:0]   shd_qx = '0;
  logic [3:0]   shd_qy = '0;
  logic [9:0]   shd_seq = '0;
  logic [15:0]  shd_mask = '0;
  logic [511:0] shd_color = '0;
  logic         col_valid;
  logic         col_last;
  logic [127:0] col_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  kewanee_rop dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rast_valid  (rast_valid),
    .rast_flush  (rast_flush),
    .rast_ready  (rast_ready),
    .rast_qx     (rast_qx),
    .rast_qy     (rast_qy),
    .rast_cov    (rast_cov),
    .rast_seq    (rast_seq),
    .shd_valid   (shd_valid),
    .shd_ready   (shd_ready),
    .shd_qx      (shd_qx),
    .shd_qy      (shd_qy),
    .shd_seq     (shd_seq),
    .shd_mask    (shd_mask),
    .shd_color   (shd_color),
    .col_valid   (col_valid),
    .col_last    (col_last),
    .col_data    (col_data),
    .col_credit  (1'b0),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  always #500  clk = ~clk;
  always #2500 apb_clk = ~apb_clk;

  // Quads and colors
  logic [3:0] quad_qx [QUADS] = '{4'd0, 4'd1, 4'd15};
  logic [3:0] quad_qy [QUADS] = '{4'd0, 4'd0, 4'd15};

  function automatic logic [31:0] color(int quad, int pixel, int sample);
    return {8'hc0 + 8'(quad), 8'(pixel), 8'(sample), 8'h5a};
  endfunction

  // Edge count
  int edge_count = 0;
  int capture_edge = -1;
  int current = -1;
  int write_edge [QUADS][4][2];

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (shd_valid && shd_ready) begin
      capture_edge <= edge_count;
    end
  end

  // Write watch on every sample-store macro
  task automatic watch(int pixel, int bank, int half, logic enable, logic [6:0] address,
                       logic [63:0] data, logic [63:0] mask);
    logic [7:0] qaddr;
    if (current < 0 || !enable) return;
    qaddr = {quad_qy[current], quad_qx[current]};
    if (bank == qaddr[0] && address == qaddr[7:1] && mask == '1
        && data == {color(current, pixel, 2 * half + 1), color(current, pixel, 2 * half)}
        && write_edge[current][pixel][half] < 0) begin
      write_edge[current][pixel][half] = edge_count;
    end
  endtask

  `define WATCH(P, B, H) \
    always @(posedge clk) watch(P, B, H, \
      dut.u_slice``P.u_store.g_bank[B].g_half[H].u_store.u_macro.wen_in, \
      dut.u_slice``P.u_store.g_bank[B].g_half[H].u_store.u_macro.waddr_in, \
      dut.u_slice``P.u_store.g_bank[B].g_half[H].u_store.u_macro.wdata_in, \
      dut.u_slice``P.u_store.g_bank[B].g_half[H].u_store.u_macro.wmask_in);

  `WATCH(0, 0, 0) `WATCH(0, 0, 1) `WATCH(0, 1, 0) `WATCH(0, 1, 1)
  `WATCH(1, 0, 0) `WATCH(1, 0, 1) `WATCH(1, 1, 0) `WATCH(1, 1, 1)
  `WATCH(2, 0, 0) `WATCH(2, 0, 1) `WATCH(2, 1, 0) `WATCH(2, 1, 1)
  `WATCH(3, 0, 0) `WATCH(3, 0, 1) `WATCH(3, 1, 0) `WATCH(3, 1, 1)

  // Stimulus
  initial begin
    int worst;
    int misses;
    int latency;

    for (int quad = 0; quad < QUADS; quad++)
      for (int pixel = 0; pixel < 4; pixel++)
        for (int half = 0; half < 2; half++)
          write_edge[quad][pixel][half] = -1;

    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    fork
      wait (rast_ready && shd_ready);
      begin
        repeat (5000) @(negedge clk);
        $display("LATENCY FAIL: rast_ready and shd_ready not high 5000 cycles after reset");
        $finish;
      end
    join_any
    disable fork;

    // Idle long enough for every slice clock gate to close
    repeat (40) @(negedge clk);

    for (int quad = 0; quad < QUADS; quad++) begin
      @(negedge clk);
      rast_valid = 1'b1;
      rast_qx    = quad_qx[quad];
      rast_qy    = quad_qy[quad];
      rast_cov   = 16'hffff;
      rast_seq   = 10'(quad);
      @(posedge clk);
      while (!rast_ready) @(posedge clk);
      @(negedge clk);
      rast_valid = 1'b0;
      repeat (40) @(negedge clk);

      current   = quad;
      shd_valid = 1'b1;
      shd_qx    = quad_qx[quad];
      shd_qy    = quad_qy[quad];
      shd_seq   = 10'(quad);
      shd_mask  = 16'hffff;
      for (int pixel = 0; pixel < 4; pixel++)
        for (int sample = 0; sample < 4; sample++)
          shd_color[32 * (4 * pixel + sample) +: 32] = color(quad, pixel, sample);
      @(posedge clk);
      while (!shd_ready) @(posedge clk);
      @(negedge clk);
      shd_valid = 1'b0;
      repeat (40) @(negedge clk);
      current = -1;

      worst  = 0;
      misses = 0;
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int half = 0; half < 2; half++) begin
          if (write_edge[quad][pixel][half] < 0) begin
            misses++;
            $display("LATENCY MISS quad %0d qaddr %02h slice %0d half %0d: no write seen",
                     quad, {quad_qy[quad], quad_qx[quad]}, pixel, half);
          end else begin
            latency = write_edge[quad][pixel][half] - capture_edge + 1;
            worst = latency > worst ? latency : worst;
            $display("LATENCY quad %0d qaddr %02h bank %0d slice %0d half %0d: write at edge %0d",
                     quad, {quad_qy[quad], quad_qx[quad]}, quad_qx[quad][0], pixel, half, latency);
          end
        end
      end
      $display("LATENCY quad %0d worst %0d edges, %0d writes missing", quad, worst, misses);
    end
    $display("LATENCY DONE");
    $finish;
  end

endmodule
EOF

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

iverilog -g2012 -s latency_tb -o "$work/latency.vvp" "${sources[@]}" "$work/latency_tb.sv" \
  > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"

timeout 600 vvp -n "$work/latency.vvp" > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after 600 s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/run.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep "^LATENCY" "$work/run.log"
grep -q "^LATENCY DONE" "$work/run.log" || fail "the run did not finish, see $work/run.log"
grep -q "^LATENCY FAIL" "$work/run.log" && fail "see $work/run.log"
grep -q "^LATENCY MISS" "$work/run.log" && fail "a returned sample never reached its store"

writes=$(grep -c "write at edge" "$work/run.log")
[ "$writes" -eq 24 ] || fail "$writes of 24 writes measured"

worst=$(sed -n 's/.*write at edge \([0-9]*\)$/\1/p' "$work/run.log" | sort -n | tail -1)
[ -n "$worst" ] || fail "no latency figure in $work/run.log"
if [ "$worst" -gt "$limit" ]; then
  fail "worst write at edge $worst, limit $limit"
fi
echo "check_latency PASS: worst write at edge $worst of $limit (RTL simulation, 3 quads, 4 slices)"
exit 0
