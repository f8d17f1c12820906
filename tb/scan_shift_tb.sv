`timescale 1ns / 1ps

// Shift through every scan chain of the final netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int COMPARED_BITS = 256;
  localparam int MAX_LENGTH = 4096;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [15:0] tune_word;
  wire tune_strobe;
  wire [31:0] soft_data;
  wire soft_valid;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  // Functional clocks stay low and resets released, since test_mode selects
  // scan_clk and takes the reset pins past their synchronizers.
  icecap_crx dut (
    .clk_smp(1'b0),
    .rst_smp_n(1'b1),
    .adc_data(96'd0),
    .adc_valid(1'b0),
    .tune_word(tune_word),
    .tune_strobe(tune_strobe),
    .clk_fec(1'b0),
    .rst_fec_n(1'b1),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_ready(1'b0),
    .pclk(1'b0),
    .presetn(1'b1),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'd0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int cycles;
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + COMPARED_BITS + 1];
  logic seen [CHAINS][MAX_LENGTH + COMPARED_BITS + 1];

  // Bits of the last COMPARED_BITS edges that differ from scan_in as put in
  // delay edges earlier
  function automatic int wrong_bits(int c, int delay);
    int count = 0;
    for (int e = longest + 1; e <= cycles; e++) begin
      if (seen[c][e] !== (sent[c][e - delay + 1] ^ inverted[c])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int flops;
    int value;
    int wrong;
    int found;

    // Chain lengths from the database
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), flops)
          || !$value$plusargs($sformatf("inverted%0d=%%d", c), value)
          || flops < 1 || flops > MAX_LENGTH) begin
        $display("FAIL chain%0d: no usable length given (1 to %0d flops)", c, MAX_LENGTH);
        $finish;
      end
      length[c] = flops;
      inverted[c] = value != 0;
      longest = length[c] > longest ? length[c] : longest;
      lfsr[c] = 32'hACE1_0000 + 32'h1357 * (c + 1);
    end
    cycles = longest + COMPARED_BITS;

    // Shift
    // scan_in changes at the falling edge, and scan_out is read there too,
    // half a period after edge e has moved the chain.
    for (int e = 1; e <= cycles; e++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][e] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
        lfsr[c] = {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);
      end
      #(SCAN_PERIOD_NS / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2);
      scan_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][e] = scan_out[c];
      end
    end

    // Compare
    // A chain passes when its scan_out repeats its scan_in exactly as many
    // edges later as it has flops. Otherwise the delay at which the pattern
    // does come out, if any, is named.
    for (int c = 0; c < CHAINS; c++) begin
      wrong = wrong_bits(c, length[c]);
      if (wrong == 0) begin
        $display("PASS chain%0d: %0d of %0d bits wrong after %0d cycles (none wrong)",
                 c, wrong, COMPARED_BITS, length[c]);
      end else begin
        found = 0;
        for (int delay = 1; delay <= longest && found == 0; delay++) begin
          if (wrong_bits(c, delay) == 0) begin
            found = delay;
          end
        end
        if (found != 0) begin
          $display("FAIL chain%0d: %0d of %0d bits wrong after %0d cycles, pattern seen after %0d (none wrong)",
                   c, wrong, COMPARED_BITS, length[c], found);
        end else begin
          $display("FAIL chain%0d: %0d of %0d bits wrong after %0d cycles, pattern not seen (none wrong)",
                   c, wrong, COMPARED_BITS, length[c]);
        end
      end
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
