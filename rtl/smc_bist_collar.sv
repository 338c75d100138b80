// BIST collar of the engine's four memories.
//
// The controller's broadcast is registered here once and drives the BIST pins
// of the selected memory. Read data reaches the pin register two cycles after
// the read, where it is compared with the background bit of that read.

module smc_bist_collar (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       bist_en,
  input  logic [1:0] bist_sel,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [7:0] bist_addr,
  input  logic       bist_data,
  input  logic       bist_clear,
  output logic [3:0] bist_fail,

  // memories 0 and 1 pointer banks, 2 and 3 fan-out banks
  output logic       active,
  output logic [3:0] memory_bist_en,
  output logic       memory_men,
  output logic       memory_wen,
  output logic       memory_ren,
  output logic [7:0] memory_addr,
  output logic       memory_data,

  input  logic [31:0] pointer_word [2],
  input  logic [63:0] fanout_word [2]
);

  // broadcast register
  logic [1:0] select;
  logic       clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      memory_men <= 1'b0;
      memory_wen <= 1'b0;
      memory_ren <= 1'b0;
      clear <= 1'b0;
    end else begin
      active <= bist_en;
      memory_men <= bist_men;
      memory_wen <= bist_wen;
      memory_ren <= bist_ren;
      clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    select <= bist_sel;
    memory_addr <= bist_addr;
    memory_data <= bist_data;
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      memory_bist_en[m] = active & ~test_mode & (select == 2'(m));
    end
  end

  // compare pipeline: read cycle, SRAM cycle, pin register
  logic       read_sram;
  logic       read_pin;
  logic [1:0] select_sram;
  logic [1:0] select_pin;
  logic       data_sram;
  logic       data_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sram <= 1'b0;
      read_pin <= 1'b0;
    end else begin
      read_sram <= active & memory_men & memory_ren;
      read_pin <= read_sram;
    end
  end

  always_ff @(posedge clk) begin
    select_sram <= select;
    select_pin <= select_sram;
    data_sram <= memory_data;
    data_pin <= data_sram;
  end

  logic [3:0] mismatch;

  assign mismatch[0] = data_pin ? ~&pointer_word[0] : |pointer_word[0];
  assign mismatch[1] = data_pin ? ~&pointer_word[1] : |pointer_word[1];
  assign mismatch[2] = data_pin ? ~&fanout_word[0] : |fanout_word[0];
  assign mismatch[3] = data_pin ? ~&fanout_word[1] : |fanout_word[1];

  // sticky fail bits; a fail in the cycle of a clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 4'b0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        bist_fail[m] <= (bist_fail[m] & ~clear) | (read_pin & (select_pin == 2'(m)) & mismatch[m]);
      end
    end
  end

endmodule
