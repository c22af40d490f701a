module ntd_gather #(
  parameter int ROWS = 4
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         abort,
  output logic         discard,
  output logic [2:0]   errors,

  input  logic [3:0]   head_valid,
  input  logic [3:1]   head_keep,
  input  logic         head_last,
  input  logic [511:0] head_data,
  input  logic [31:0]  head_tag,
  input  logic [63:0]  head_age,
  output logic [3:0]   pop,
  output logic         weight_start,

  input  logic         accept,
  input  logic         accept_bank,
  input  logic         copy_layout,
  input  logic [1:0]   copy_slot,
  input  logic [79:0]  copy_selects,
  input  logic [14:0]  copy_shifts,
  input  logic [1:0]   shift_slot,
  output logic [14:0]  shifts,

  input  logic         candidate_valid,
  input  logic [1:0]   candidate_slot,
  input  logic         candidate_bank,
  input  logic [31:0]  candidate_mask,
  input  logic         candidate_new_material,
  input  logic [1:0]   slab_busy,
  output logic         start,
  output logic         start_weights,
  output logic         start_slab,
  output logic         weights_done,
  output logic [1:0]   weights_done_slot,
  output logic         complete,
  output logic [1:0]   complete_slot,
  output logic         complete_empty,
  output logic [15:0]  complete_age,

  input  logic         next_valid,
  input  logic [1:0]   next_slot,
  input  logic         next_bank,
  input  logic         next_buf,
  input  logic         stage_free,
  input  logic         launch_valid,
  input  logic         launch_buf,
  output logic         group0_ready,

  input  logic         load_valid,
  input  logic         load_bank,
  input  logic [4:0]   load_texel,
  input  logic         load_buf,
  input  logic [2:0]   load_row,

  output logic         tile0_ce,
  output logic         tile0_we,
  output logic [5:0]   tile0_addr,
  output logic         tile1_ce,
  output logic         tile1_we,
  output logic [5:0]   tile1_addr,
  output logic [255:0] tile_wdata,

  output logic         copy_en,
  output logic         copy_buf,
  output logic [2:0]   copy_row,
  output logic         fill_en,
  output logic         fill_buf,
  output logic [2:0]   fill_row,
  output logic         fill_bank,

  output logic         weight_write,
  output logic         weight_slab,
  output logic [7:0]   weight_addr,
  output logic [127:0] weight_data,
  output logic         first_word_valid,
  output logic         first_word_slab,
  output logic [127:0] first_word
);

  localparam logic [7:0] SLAB_WORDS = 8'd162;

  function automatic logic at_most_one(input logic [31:0] bits);
    logic [31:0] any;
    logic [31:0] several;
    any = bits;
    several = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        several[i] = several[2*i] | several[2*i + 1] | (any[2*i] & any[2*i + 1]);
        any[i] = any[2*i] | any[2*i + 1];
      end
    end
    return ~several[0];
  endfunction

  // gathering wave
  logic        active_q;
  logic [1:0]  slot_q;
  logic        bank_q;
  logic [31:0] mask_q;
  logic        weights_q;
  logic        weights_run_q;
  logic        slab_q;
  logic [31:0] gathered_q;
  logic        after_reset_q;
  logic        last_slab_q;
  logic        before_slab_q;
  logic        wave_update;
  logic        wave_clk;

  // wave slot registers
  logic [79:0] slot_selects_q [3];
  logic [14:0] slot_shifts_q [3];
  logic        slot_clk;

  // rotation and select stages
  logic         rotate_valid_q;
  logic [1:0]   rotate_slot_q;
  logic         rotate_bank_q;
  logic [4:0]   rotate_texel_q;
  logic [79:0]  rotate_selects_q;
  logic [511:0] rotate_data_q;
  logic [511:0] rotated;
  logic         select_valid_q;
  logic [1:0]   select_slot_q;
  logic         select_bank_q;
  logic [4:0]   select_texel_q;
  logic [255:0] select_data_q;
  logic [255:0] selected;
  logic         select_launch_q;
  logic         rotate_clk;
  logic         select_clk;

  // tile banks and read tracking
  logic         tile_ce_q [2];
  logic         tile_we_q [2];
  logic [5:0]   tile_addr_q [2];
  logic         tile_addr_update;
  logic         tile_addr_clk;
  logic         read1_valid_q;
  logic         read1_bank_q;
  logic         read1_buf_q;
  logic [2:0]   read1_row_q;
  logic         read2_valid_q;
  logic         read2_bank_q;
  logic         read2_buf_q;
  logic [2:0]   read2_row_q;

  // group 0 staging
  logic [ROWS-1:0] written0_q [2];
  logic [ROWS-1:0] staged_q;
  logic [1:0]      staged_slot_q;
  logic            staged_valid_q;
  logic [ROWS-1:0] staged_now;
  logic [ROWS-1:0] readback_need;
  logic [ROWS-1:0] readback_onehot;
  logic [2:0]      readback_row;
  logic            readback_issue;
  logic            readback_block;
  logic            copy_now;
  logic            copy_next;
  logic            copy_launch;
  logic            select_group0;

  // weight path
  logic         weight_write_q;
  logic         weight_slab_q;
  logic [7:0]   weight_addr_q;
  logic [127:0] weight_data_q;
  logic         first_word_valid_q;
  logic         first_word_slab_q;
  logic [127:0] first_word_q;
  logic         first_word_take;
  logic         weight_clk;
  logic         first_word_clk;

  // head classification
  logic [4:0]  texel;
  logic [31:0] texel_bit;
  logic [3:1]  stray;
  logic        beat_ready;
  logic        mismatch;
  logic        texel_active;
  logic        texel_repeat;
  logic        covers;
  logic [31:0] missing;
  logic [4:0]  missing_texel;
  logic        latent_take;
  logic        weight_take;
  logic        weight_last;
  logic        weight_bad;
  logic        mask_empty;
  logic        empty_done;
  logic        complete_now;
  logic [2:0]  error_count;
  logic [15:0] youngest01;
  logic [15:0] youngest23;
  logic [15:0] youngest01_q;
  logic [15:0] youngest23_q;

  assign texel = head_tag[7:3];
  assign texel_bit = 32'd1 << texel;
  assign stray = head_valid[3:1] & ~head_keep[3:1];
  assign beat_ready = (&head_valid) & (&head_keep[3:1]);
  assign mismatch = (head_tag[15:11] != texel) | (head_tag[23:19] != texel) | (head_tag[31:27] != texel);
  assign texel_active = mask_q[texel];
  assign texel_repeat = gathered_q[texel];

  // The beat completes the gather when no active texel is missing but its
  // own. The missing set comes from registers alone, so only a compare of
  // five bits follows the lane 0 tag. The encoded texel is valid when exactly
  // one is missing.
  assign missing = mask_q & ~gathered_q;

  assign missing_texel[0] = |(missing & 32'hAAAA_AAAA);
  assign missing_texel[1] = |(missing & 32'hCCCC_CCCC);
  assign missing_texel[2] = |(missing & 32'hF0F0_F0F0);
  assign missing_texel[3] = |(missing & 32'hFF00_FF00);
  assign missing_texel[4] = |(missing & 32'hFFFF_0000);

  assign covers = (missing == 32'd0) | (at_most_one(missing) & (missing_texel == texel));
  assign weight_bad = (head_tag[7:0] >= SLAB_WORDS);

  // lane discard
  // Lane entries are discarded from a core reset until the first command
  // transfers, so that beats owed from before the reset reach no wave, and
  // while the abort is held.
  assign discard = after_reset_q | abort;

  always_ff @(posedge clk) begin
    if (core_rst)
      after_reset_q <= 1'b1;
    else if (accept)
      after_reset_q <= 1'b0;
  end

  // A wave without an active texel takes no latent beat, so the beats at the
  // heads stay for the wave after it.
  assign mask_empty = (mask_q == 32'd0);
  assign latent_take = ~after_reset_q & ~abort & active_q & ~weights_q & ~mask_empty & beat_ready & ~readback_block;
  assign weight_take = ~after_reset_q & ~abort & active_q & weights_q & weights_run_q & head_valid[0];
  assign weight_last = weight_take & head_last;
  assign empty_done = ~after_reset_q & ~abort & active_q & ~weights_q & mask_empty;
  assign complete_now = (latent_take & texel_active & covers) | (weight_last & mask_empty) | empty_done;

  // lane pops
  always_comb begin
    if (discard) begin
      pop = head_valid;
    end else begin
      pop[0] = latent_take | weight_take;
      pop[3:1] = {3{latent_take}} | stray;
    end
  end

  // counted errors
  always_comb begin
    error_count = '0;
    if (!discard) begin
      error_count = {2'd0, stray[1]} + {2'd0, stray[2]} + {2'd0, stray[3]};
      if (weight_take && weight_bad)
        error_count = error_count + 3'd1;
      if (latent_take && mismatch)
        error_count = error_count + 3'd1;
      if (latent_take && (!texel_active || texel_repeat))
        error_count = error_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      errors <= '0;
    else
      errors <= error_count;
  end

  // next wave to gather
  // The next wave starts in the edge that completes the current one, so beats
  // of consecutive waves follow each other without a gap.
  assign start = (~active_q | complete_now) & candidate_valid & ~after_reset_q & ~abort;
  assign start_weights = candidate_new_material;
  assign start_slab = start_weights ? ~last_slab_q : last_slab_q;
  assign weight_start = start & start_weights;

  // An aborted wave gives the slab choice back to the last wave that
  // completed its gather, so the next load goes to the slab that the aborted
  // wave may have partly loaded and not to one that a kept wave still uses.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      active_q <= 1'b0;
      weights_q <= 1'b0;
      weights_run_q <= 1'b0;
      last_slab_q <= 1'b0;
      before_slab_q <= 1'b0;
    end else if (abort) begin
      active_q <= 1'b0;
      weights_q <= 1'b0;
      weights_run_q <= 1'b0;
      if (active_q)
        last_slab_q <= before_slab_q;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        weights_q <= start_weights;
        weights_run_q <= 1'b0;
        last_slab_q <= start_slab;
        before_slab_q <= last_slab_q;
      end else begin
        if (complete_now)
          active_q <= 1'b0;
        if (weight_last)
          weights_q <= 1'b0;
        if (active_q && weights_q && !slab_busy[slab_q])
          weights_run_q <= 1'b1;
      end
    end
  end

  // wave registers
  // One gate serves both groups. Its enable covers each group's own load
  // condition, which still selects the cycles inside.
  assign wave_update = start | latent_take;

  ntd_clock_gate u_wave_gate (
    .clk         (clk),
    .enable      (wave_update),
    .test_enable (scan_en),
    .gated_clk   (wave_clk)
  );

  always_ff @(posedge wave_clk) begin
    if (start) begin
      slot_q <= candidate_slot;
      bank_q <= candidate_bank;
      mask_q <= candidate_mask;
      slab_q <= start_slab;
    end
  end

  always_ff @(posedge wave_clk) begin
    if (start)
      gathered_q <= '0;
    else if (latent_take && texel_active)
      gathered_q <= gathered_q | texel_bit;
  end

  // events
  assign youngest01 = (head_age[15:0] < head_age[31:16]) ? head_age[15:0] : head_age[31:16];
  assign youngest23 = (head_age[47:32] < head_age[63:48]) ? head_age[47:32] : head_age[63:48];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      complete <= 1'b0;
      weights_done <= 1'b0;
    end else begin
      complete <= complete_now;
      weights_done <= weight_last;
    end
  end

  always_ff @(posedge clk) begin
    complete_slot <= slot_q;
    complete_empty <= mask_empty;
    youngest01_q <= youngest01;
    youngest23_q <= youngest23;
    complete_age <= (youngest01_q < youngest23_q) ? youngest01_q : youngest23_q;
    weights_done_slot <= slot_q;
  end

  // wave slot registers
  ntd_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (copy_layout),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_selects_q[copy_slot] <= copy_selects;
    slot_shifts_q[copy_slot] <= copy_shifts;
  end

  assign shifts = slot_shifts_q[shift_slot];

  // rotation stage
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int p = 0; p < 8; p++) begin
        rotated[128*l + 16*p +: 16] = head_data[128*l + 16*((p + int'(head_tag[8*l +: 3])) % 8) +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      rotate_valid_q <= 1'b0;
    else
      rotate_valid_q <= latent_take & texel_active;
  end

  // The stage loads in every clocked cycle and is read only behind
  // rotate_valid_q, which keeps the pop decision off some 600 load enables.
  // Its gate opens when all four heads are valid, as every taken beat needs.
  ntd_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (&head_valid),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate_slot_q <= slot_q;
    rotate_bank_q <= bank_q;
    rotate_texel_q <= texel;
    rotate_selects_q <= slot_selects_q[slot_q];
    rotate_data_q <= rotated;
  end

  // select stage
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      selected[16*d +: 16] = rotate_data_q[16*rotate_selects_q[5*d +: 5] +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      select_valid_q <= 1'b0;
    else
      select_valid_q <= rotate_valid_q;
  end

  // A launch takes the next wave, so the select stage's match with the
  // launched wave is decided a cycle ahead against next_slot. That keeps the
  // slot compare out of the copy enable, which fans out across u_stage.
  always_ff @(posedge clk) begin
    if (core_rst)
      select_launch_q <= 1'b0;
    else
      select_launch_q <= rotate_valid_q & (rotate_slot_q == next_slot) & (rotate_texel_q < 5'(ROWS));
  end

  ntd_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (rotate_valid_q),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_slot_q <= rotate_slot_q;
    select_bank_q <= rotate_bank_q;
    select_texel_q <= rotate_texel_q;
    select_data_q <= selected;
  end

  // group 0 copy and read-back
  // Group 0 words are copied into the free staging buffer from the select
  // register. Words written before the buffer became free are read back from
  // the tile bank, each in a cycle left free by withholding one pop.
  assign select_group0 = (select_texel_q < 5'(ROWS));
  assign copy_next = select_valid_q & next_valid & (select_slot_q == next_slot) & select_group0 & stage_free;
  assign copy_launch = launch_valid & select_launch_q;
  assign copy_now = copy_next | copy_launch;
  assign staged_now = (stage_free & next_valid & staged_valid_q & (staged_slot_q == next_slot)) ? staged_q : '0;
  assign readback_need = (stage_free & next_valid) ? (written0_q[next_bank] & ~staged_now) : '0;

  always_comb begin
    readback_onehot = '0;
    readback_row = '0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (readback_need[r]) begin
        readback_onehot = '0;
        readback_onehot[r] = 1'b1;
        readback_row = 3'(r);
      end
    end
  end

  assign readback_issue = (|readback_need) & ~(rotate_valid_q & (rotate_bank_q == next_bank));
  assign readback_block = (|(readback_need & ~(readback_issue ? readback_onehot : '0)))
                        & active_q & (next_slot == slot_q);
  assign group0_ready = ~|readback_need;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      staged_valid_q <= 1'b0;
      staged_q <= '0;
      staged_slot_q <= '0;
    end else begin
      staged_valid_q <= stage_free & next_valid;
      staged_slot_q <= next_slot;
      staged_q <= staged_now
                | (readback_issue ? readback_onehot : '0)
                | (copy_next ? ROWS'(1) << select_texel_q : '0);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_written0
    always_ff @(posedge clk) begin
      if (core_rst)
        written0_q[b] <= '0;
      else if (accept && accept_bank == 1'(b))
        written0_q[b] <= '0;
      else if (select_valid_q && select_group0 && select_bank_q == 1'(b))
        written0_q[b] <= written0_q[b] | (ROWS'(1) << select_texel_q);
    end
  end

  // tile bank registers
  // A read-back takes only a cycle in which its bank has no write, and the
  // loader reads only the computing wave's bank, so at most one of the three
  // requests reaches a bank in a cycle. Both address registers share a gate
  // that opens on any of the requests.
  assign tile_addr_update = rotate_valid_q | readback_issue | load_valid;

  ntd_clock_gate u_tile_addr_gate (
    .clk         (clk),
    .enable      (tile_addr_update),
    .test_enable (scan_en),
    .gated_clk   (tile_addr_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_here;
    logic readback_here;
    logic load_here;

    assign write_here = rotate_valid_q & (rotate_bank_q == 1'(b));
    assign readback_here = readback_issue & (next_bank == 1'(b));
    assign load_here = load_valid & (load_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (core_rst) begin
        tile_ce_q[b] <= 1'b0;
        tile_we_q[b] <= 1'b0;
      end else begin
        tile_ce_q[b] <= write_here | readback_here | load_here;
        tile_we_q[b] <= write_here;
      end
    end

    always_ff @(posedge tile_addr_clk) begin
      if (write_here)
        tile_addr_q[b] <= {1'b0, rotate_texel_q};
      else if (readback_here)
        tile_addr_q[b] <= {3'd0, readback_row};
      else if (load_here)
        tile_addr_q[b] <= {1'b0, load_texel};
    end
  end

  assign tile0_ce = tile_ce_q[0];
  assign tile0_we = tile_we_q[0];
  assign tile0_addr = tile_addr_q[0];
  assign tile1_ce = tile_ce_q[1];
  assign tile1_we = tile_we_q[1];
  assign tile1_addr = tile_addr_q[1];
  assign tile_wdata = select_data_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read1_valid_q <= 1'b0;
      read2_valid_q <= 1'b0;
    end else begin
      read1_valid_q <= readback_issue | load_valid;
      read2_valid_q <= read1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read1_bank_q <= readback_issue ? next_bank : load_bank;
    read1_buf_q <= readback_issue ? next_buf : load_buf;
    read1_row_q <= readback_issue ? readback_row : load_row;
    read2_bank_q <= read1_bank_q;
    read2_buf_q <= read1_buf_q;
    read2_row_q <= read1_row_q;
  end

  assign copy_en = copy_now;
  assign copy_buf = copy_launch ? launch_buf : next_buf;
  assign copy_row = select_texel_q[2:0];
  assign fill_en = read2_valid_q;
  assign fill_buf = read2_buf_q;
  assign fill_row = read2_row_q;
  assign fill_bank = read2_bank_q;

  // weight words
  always_ff @(posedge clk) begin
    if (core_rst)
      weight_write_q <= 1'b0;
    else
      weight_write_q <= weight_take & ~weight_bad;
  end

  ntd_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_take),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_slab_q <= slab_q;
    weight_addr_q <= head_tag[7:0];
    weight_data_q <= head_data[127:0];
  end

  // Word 0 is kept aside so that a wave whose weights end just before its
  // last latent beat can still start its first pass on an idle array.
  assign first_word_take = weight_take & (head_tag[7:0] == 8'd0);

  always_ff @(posedge clk) begin
    if (core_rst || abort || weight_start)
      first_word_valid_q <= 1'b0;
    else if (first_word_take)
      first_word_valid_q <= 1'b1;
  end

  ntd_clock_gate u_first_word_gate (
    .clk         (clk),
    .enable      (first_word_take),
    .test_enable (scan_en),
    .gated_clk   (first_word_clk)
  );

  always_ff @(posedge first_word_clk) begin
    first_word_slab_q <= slab_q;
    first_word_q <= head_data[127:0];
  end

  assign weight_write = weight_write_q;
  assign weight_slab = weight_slab_q;
  assign weight_addr = weight_addr_q;
  assign weight_data = weight_data_q;
  assign first_word_valid = first_word_valid_q;
  assign first_word_slab = first_word_slab_q;
  assign first_word = first_word_q;

endmodule
