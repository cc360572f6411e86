// ============================================================================
// stch_sram_model.sv : two-port SRAM model with enable rule and read fault
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire [31:0] core_b_dout;
  int         number;

  initial
    number = stch_sram_fault_pkg::register_model($sformatf("%m"));

  // Stuck read bit of the bench's fault run. It is applied only while the
  // SRAM is in BIST mode, so functional reads around the run stay intact.
  assign B_DOUT = stch_sram_fault_pkg::fault_sram == number && B_BIST_EN
                ? (stch_sram_fault_pkg::fault_value ? core_b_dout | (32'd1 << stch_sram_fault_pkg::fault_bit)
                                                    : core_b_dout & ~(32'd1 << stch_sram_fault_pkg::fault_bit))
                : core_b_dout;

  // The kit's behavioural core, connected as in the kit's functional model
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_DLY       (B_DLY),
    .B_DOUT      (core_b_dout),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  // Datasheet enable rule, per port
  stch_sram_rule_check #(.PORT("A")) u_port_a_rule (
    .clk             (A_CLK),
    .bist_en         (A_BIST_EN),
    .function_enable (A_MEN),
    .bist_enable     (A_BIST_MEN)
  );

  stch_sram_rule_check #(.PORT("B")) u_port_b_rule (
    .clk             (B_CLK),
    .bist_en         (B_BIST_EN),
    .function_enable (B_MEN),
    .bist_enable     (B_BIST_MEN)
  );

endmodule
