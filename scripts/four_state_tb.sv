// Four-state reset bench

`timescale 1ns / 1ps

module four_state_tb;
  localparam real PERIOD = 7.142;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 600;
  localparam int SETTLE_CYCLES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire spi_miso;
  wire strobe;
  wire irq;
  wire dout_clk;
  wire dout_valid;
  wire [15:0] dout;
  wire [1:0] scan_out;
  localparam int OUTPUTS = 8;
  string names [OUTPUTS] = '{"STROBE", "IRQ", "SPI_MISO", "DOUT_VALID", "DOUT_CLK", "ROW_READ", "ROW_RESET", "ROW_ADDR"};
  int unknown [OUTPUTS] = '{default: 0};
  int first [OUTPUTS] = '{default: -1};
  int last [OUTPUTS] = '{default: -1};
  int samples = 0;

  aukiview dut (
    .CLK(clk),
    .RST_N(rst_n),
    .TEST_MODE(1'b0),
    .SCAN_EN(1'b0),
    .SCAN_IN(2'b00),
    .SCAN_OUT(scan_out),
    .SPI_CS_N(1'b1),
    .SPI_SCLK(1'b0),
    .SPI_MOSI(1'b0),
    .SPI_MISO(spi_miso),
    .TRIGGER(1'b0),
    .STROBE(strobe),
    .IRQ(irq),
    .DOUT(dout),
    .DOUT_CLK(dout_clk),
    .DOUT_VALID(dout_valid)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Note an unknown control output
  task automatic check(int index, logic [6:0] value, int cycle);
    if (!$isunknown(value)) return;
    if (first[index] < 0) first[index] = cycle;
    last[index] = cycle;
    unknown[index]++;
  endtask

  initial begin
    $display("four_state: RST_N low for %0d cycles, then %0d cycles at %.3f ns; outputs checked from cycle %0d",
             RESET_CYCLES, RUN_CYCLES, PERIOD, SETTLE_CYCLES);
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) rst_n = 1'b1;
      if (cycle >= SETTLE_CYCLES) begin
        samples++;
        check(0, 7'(strobe), cycle);
        check(1, 7'(irq), cycle);
        check(2, 7'(spi_miso), cycle);
        check(3, 7'(dout_valid), cycle);
        check(4, 7'(dout_clk), cycle);
        check(5, 7'(dut.u_pixel_array.ROW_READ), cycle);
        check(6, 7'(dut.u_pixel_array.ROW_RESET), cycle);
        check(7, dut.u_pixel_array.ROW_ADDR, cycle);
      end
    end
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown[index] != 0)
        $display("four_state: %s unknown in %0d of %0d cycles, from cycle %0d to %0d (RST_N rises in cycle %0d)",
                 names[index], unknown[index], samples, first[index], last[index], RESET_CYCLES);
    if (unknown.sum() != 0) $fatal(1, "four_state: control outputs unknown after reset");
    $display("four_state: every control output known in all %0d cycles", samples);
    $finish;
  end
endmodule
