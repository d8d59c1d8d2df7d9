// ============================================================================
// rop_slice_store.sv : sample store, write arbiter, box resolve and clear
// ============================================================================

module rop_slice_store (
  input  logic         clk,
  input  logic         rst_n,

  // Immediate write from the retire write stage
  input  logic         imm_valid,
  input  logic [7:0]   imm_qaddr,
  input  logic [3:0]   imm_mask,
  input  logic [127:0] imm_color,

  // Drain write, color straight from the park macros
  input  logic         drain_valid,
  input  logic [7:0]   drain_qaddr,
  input  logic [3:0]   drain_mask,
  input  logic [127:0] drain_color,

  // Resolve and clear, from the input register
  input  logic         rsv_valid,
  input  logic [7:0]   rsv_qaddr,
  input  logic         rsv_mode,
  input  logic [31:0]  clear_color,

  output logic         px_valid,
  output logic [31:0]  px_data,
  output logic         busy
);

  // --------------------------------------------------------------------------
  // Resolve read and clear stage
  // --------------------------------------------------------------------------

  logic       read_valid;
  logic       read_bank;
  logic       clear_valid;
  logic [7:0] clear_qaddr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      read_valid  <= rsv_valid & rsv_mode;
      clear_valid <= rsv_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank   <= rsv_qaddr[0];
    clear_qaddr <= rsv_qaddr;
  end

  // --------------------------------------------------------------------------
  // Sample-store macros, bank qaddr[0] by half
  // --------------------------------------------------------------------------

  logic [63:0] store_rd_data [2][2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half

      logic        rd_en;
      logic [6:0]  rd_addr;
      logic        wr_en;
      logic [6:0]  wr_addr;
      logic [63:0] wr_data;
      logic [63:0] wr_mask;
      logic        clear_sel;
      logic        imm_sel;
      logic        drain_sel;

      // Write select
      // The clear write runs one cycle behind its read, when the next read
      // of the pass is already in the other bank, because a read and a
      // write of one word in one cycle return an unknown word.
      assign clear_sel = clear_valid & (clear_qaddr[0] == bank[0]);
      assign imm_sel   = imm_valid & (imm_qaddr[0] == bank[0]) & (|imm_mask[2*half +: 2]);
      assign drain_sel = drain_valid & (drain_qaddr[0] == bank[0]) & (|drain_mask[2*half +: 2]);

      assign rd_en   = rsv_valid & rsv_mode & (rsv_qaddr[0] == bank[0]);
      assign rd_addr = rsv_qaddr[7:1];
      assign wr_en   = clear_sel | imm_sel | drain_sel;

      assign wr_addr = clear_sel ? clear_qaddr[7:1]
                     : imm_sel   ? imm_qaddr[7:1]
                     :             drain_qaddr[7:1];
      assign wr_data = clear_sel ? {clear_color, clear_color}
                     : imm_sel   ? imm_color[64*half +: 64]
                     :             drain_color[64*half +: 64];
      assign wr_mask = clear_sel ? '1
                     : imm_sel   ? {{32{imm_mask[2*half+1]}}, {32{imm_mask[2*half]}}}
                     :             {{32{drain_mask[2*half+1]}}, {32{drain_mask[2*half]}}};

      rop_rf_128x64 u_store (
        .clk     (clk),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (store_rd_data[bank][half]),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .wr_mask (wr_mask)
      );

      // Port checks, armed by the first edge that sees the reset low (see
      // the outstanding map); simulation only.
`ifndef SYNTHESIS
      bit checks_armed = 1'b0;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          checks_armed <= 1'b1;
        end
        if (rst_n && checks_armed) begin
          assert (!(rd_en && wr_en && rd_addr == wr_addr));
          assert (32'(clear_sel) + 32'(imm_sel) + 32'(drain_sel) <= 1);
        end
      end
`endif

    end
  end

  // --------------------------------------------------------------------------
  // Box resolve
  // --------------------------------------------------------------------------

  logic [127:0] samples;
  logic [31:0]  resolved;

  assign samples = {store_rd_data[read_bank][1], store_rd_data[read_bank][0]};

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [9:0] sum;

    assign sum = 10'(samples[8*channel      +: 8])
               + 10'(samples[8*channel + 32 +: 8])
               + 10'(samples[8*channel + 64 +: 8])
               + 10'(samples[8*channel + 96 +: 8])
               + 10'd2;
    assign resolved[8*channel +: 8] = 8'(sum >> 2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_data  <= '0;
    end else begin
      px_valid <= read_valid;
      if (read_valid) begin
        px_data <= resolved;
      end
    end
  end

  assign busy = read_valid | clear_valid;

endmodule
