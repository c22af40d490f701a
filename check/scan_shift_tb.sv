`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARKER = 5;
  localparam int MAX_CYCLES = 8192;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [CHAINS-1:0] samples [MAX_CYCLES];

  int length [CHAINS];
  int parity [CHAINS];
  int longest;
  int marker;
  int cycles;

  ntd dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .apb_clk         (apb_clk),
    .apb_rst_n       (1'b1),
    .cmd_valid       (1'b0),
    .cmd_ready       (),
    .cmd_wave_id     (6'd0),
    .cmd_material    (3'd0),
    .cmd_active_mask (32'd0),
    .lat_valid       (4'd0),
    .lat_ready       (),
    .lat_data        (512'd0),
    .lat_tag         (32'd0),
    .res_valid       (),
    .res_ready       (1'b0),
    .res_data        (),
    .res_tag         (),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .shm_in_data     (256'd0),
    .shm_in_tag      (16'd0),
    .shm_out_data    (),
    .shm_out_tag     (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // 0011 repeated, with a run of ones that the pattern never holds
  function automatic logic stimulus(int cycle);
    if (cycle >= marker && cycle < marker + MARKER)
      return 1'b1;
    return cycle % 4 >= 2;
  endfunction

  initial begin
    int expected;
    int compared;
    int mismatches;
    int shifted;
    int run;
    logic bit_out;

    // chain lengths and inversions from the trace
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || !$value$plusargs($sformatf("parity%0d=%%d", k), parity[k]))
        $fatal(1, "scan_shift_tb: +length%0d and +parity%0d are required", k, k);
      if (length[k] > longest)
        longest = length[k];
    end
    // The marker starts where the pattern has two zeros before it.
    marker = (longest / 4 + 2) * 4 + 2;
    cycles = marker + longest + 16;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan_shift_tb: %0d cycles exceed %0d", cycles, MAX_CYCLES);

    // shift, both clocks in phase at 10 ns
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {CHAINS{stimulus(cycle)}};
      #5;
      core_clk = 1'b1;
      apb_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      apb_clk = 1'b0;
      samples[cycle] = scan_out;
    end

    // After edge c the last flop holds the bit taken at edge c - length + 1.
    for (int k = 0; k < CHAINS; k++) begin
      compared = 0;
      mismatches = 0;
      shifted = -1;
      run = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        bit_out = samples[cycle][k] ^ parity[k][0];
        if (length[k] > 0 && cycle >= length[k] - 1) begin
          expected = int'(stimulus(cycle - length[k] + 1));
          compared++;
          if (int'(bit_out) != expected)
            mismatches++;
        end
        run = (cycle >= marker && bit_out) ? run + 1 : 0;
        if (run == MARKER && shifted < 0)
          shifted = cycle - (marker + MARKER - 1) + 1;
      end
      $display("chain %0d length %0d parity %0d shifted %0d compared %0d mismatches %0d",
               k, length[k], parity[k], shifted, compared, mismatches);
    end
    $display("scan_shift_tb: %0d cycles", cycles);
    $finish;
  end

endmodule
