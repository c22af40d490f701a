`timescale 1ps/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 5;
  localparam int IDLE_CYCLES = 400;
  localparam int ACCESS_LIMIT = 50;
  localparam int OUTPUTS = 6;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         cmd_ready;
  logic [3:0]   lat_ready;
  logic         res_valid;
  logic [7:0]   scan_out;
  logic         checking = 1'b0;

  string  names [OUTPUTS] = '{"cmd_ready", "lat_ready", "res_valid", "apb_pready", "apb_pslverr", "scan_out"};
  int     samples [OUTPUTS];
  int     unknown [OUTPUTS];
  time    first [OUTPUTS];
  int     read_samples = 0;
  int     read_unknown = 0;
  logic [31:0] read_value;
  logic        completed;

  ntd dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .cmd_valid       (1'b0),
    .cmd_ready       (cmd_ready),
    .cmd_wave_id     (6'd0),
    .cmd_material    (3'd0),
    .cmd_active_mask (32'd0),
    .lat_valid       (4'd0),
    .lat_ready       (lat_ready),
    .lat_data        (512'd0),
    .lat_tag         (32'd0),
    .res_valid       (res_valid),
    .res_ready       (1'b0),
    .res_data        (),
    .res_tag         (),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .shm_in_data     (256'd0),
    .shm_in_tag      (16'd0),
    .shm_out_data    (),
    .shm_out_tag     (),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // core_clk at 889 ps, apb_clk at 10 ns
  always begin
    #444 core_clk = 1'b1;
    #445 core_clk = 1'b0;
  end

  always #5000 apb_clk = ~apb_clk;

  function automatic void sample(int index, logic unknown_now);
    samples[index]++;
    if (unknown_now) begin
      if (unknown[index] == 0)
        first[index] = $time;
      unknown[index]++;
    end
  endfunction

  // every edge of either clock
  always @(core_clk or apb_clk) begin
    if (checking) begin
      sample(0, $isunknown(cmd_ready));
      sample(1, $isunknown(lat_ready));
      sample(2, $isunknown(res_valid));
      sample(3, $isunknown(apb_pready));
      sample(4, $isunknown(apb_pslverr));
      sample(5, $isunknown(scan_out));
      if (apb_pready === 1'b1) begin
        read_samples++;
        if ($isunknown(apb_prdata))
          read_unknown++;
      end
    end
  end

  initial begin
    int waited;

    // both resets together, checked once they have reached the logic
    repeat (SETTLE_CYCLES) @(posedge apb_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // idle
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // one read of STATUS
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_paddr = 12'h008;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < ACCESS_LIMIT);
    read_value = apb_prdata;
    completed = apb_pready === 1'b1;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (10) @(posedge apb_clk);

    for (int index = 0; index < OUTPUTS; index++)
      $display("output %s samples %0d unknown %0d first %0t", names[index], samples[index], unknown[index],
               unknown[index] ? first[index] : 0);
    $display("access STATUS cycles %0d complete %0d data %h samples %0d unknown %0d", waited, completed,
             read_value, read_samples, read_unknown);
    $display("sequence reset %0d checked %0d idle %0d", RESET_CYCLES, SETTLE_CYCLES, IDLE_CYCLES);
    $display("xprop_tb: done at %0t", $time);
    $finish;
  end

endmodule
