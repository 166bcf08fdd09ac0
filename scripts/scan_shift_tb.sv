// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;
  localparam real PERIOD = 40.0;
  localparam int CHAINS = 2;
  localparam int CHECKED = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int length [CHAINS];
  int inverted [CHAINS];
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];
  int cycles = 0;
  int errors [CHAINS];

  aukiview dut (
    .CLK(clk),
    .RST_N(1'b1),
    .TEST_MODE(1'b1),
    .SCAN_EN(1'b1),
    .SCAN_IN(scan_in),
    .SCAN_OUT(scan_out),
    .SPI_CS_N(1'b1),
    .SPI_SCLK(1'b0),
    .SPI_MOSI(1'b0),
    .TRIGGER(1'b0),
    .SPI_MISO(),
    .STROBE(),
    .IRQ(),
    .DOUT(),
    .DOUT_CLK(),
    .DOUT_VALID()
  );

  always #(PERIOD / 2) clk = ~clk;

  // Find the delay at which a failing chain does shift, to tell a chain of
  // another length from a broken one
  task automatic report_delay(int chain);
    for (int delay = length[chain] - 16; delay <= length[chain] + 16; delay++) begin
      int wrong = 0;
      for (int bit_index = 0; bit_index < CHECKED - 16; bit_index++)
        if (seen[chain][delay + bit_index] !== (sent[chain][bit_index] ^ inverted[chain][0])) wrong++;
      if (wrong == 0) begin
        $display("scan: chain %0d shifts with a delay of %0d cycles instead", chain, delay);
        return;
      end
    end
    $display("scan: chain %0d matches no delay near %0d cycles", chain, length[chain]);
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]))
        $fatal(1, "scan: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) inverted[chain] = 0;
      cycles = length[chain] + CHECKED > cycles ? length[chain] + CHECKED : cycles;
    end
    $display("scan: shifting %0d cycles at %.1f MHz", cycles, 1000.0 / PERIOD);

    // Sample each chain's end, then send the next bit, every falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        if (cycle >= length[chain] && cycle < length[chain] + CHECKED) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
            if (errors[chain] < 5)
              $display("scan: chain %0d cycle %0d gave %b for %b", chain, cycle, scan_out[chain],
                       sent[chain][cycle - length[chain]]);
            errors[chain]++;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d bits checked after %0d cycles, %0d wrong", chain, CHECKED, length[chain],
               errors[chain]);
      if (errors[chain] != 0) report_delay(chain);
    end
    if (errors.sum() != 0) $fatal(1, "scan: the chains do not shift");
    $display("scan: every chain shifts");
    $finish;
  end
endmodule
