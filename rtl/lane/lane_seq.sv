// CTU sequencer

module lane_seq (
  input  logic        clk,
  input  logic        rst_n,

  // decision CTUs as they arrive: head and the one behind it
  input  logic        dec_head_present,
  input  logic        dec_head_complete,
  input  logic        dec_head_ok,
  input  logic [63:0] dec_head_hdr,
  input  logic        dec_next_present,
  input  logic [63:0] dec_next_hdr,
  output logic        dec_pop,

  // sample CTUs as they arrive: head
  input  logic        smp_head_present,
  input  logic        smp_head_complete,
  input  logic        smp_head_start,
  input  logic [7:0]  smp_head_pic_num,
  input  logic [9:0]  smp_head_count,
  output logic        smp_pop,

  // verdict for the decision parser
  output logic        job_valid,
  input  logic        job_take,
  output logic        job_sub,
  output logic [63:0] job_hdr,
  output logic [3:0]  job_slot,
  output logic [3:0]  job_width8,
  output logic [3:0]  job_height8,
  output logic        job_left_col,
  output logic [2:0]  job_left_buf,
  output logic        job_right_col,
  output logic [2:0]  job_right_buf,

  // verdict for the sample side
  output logic        frame_valid,
  input  logic        frame_take,
  output logic [3:0]  frame_width8,
  output logic [3:0]  frame_height8,
  output logic        frame_left_avail,
  output logic        frame_top_avail,
  output logic [8:0]  frame_last_index,
  output logic        frame_start,
  output logic [7:0]  frame_pic_num,
  output logic        frame_check,

  // starts of a drop to the next picture, per stream
  output logic        drop_start,
  output logic        smp_drop_start,

  // CTU dropped where a picture start was expected
  output logic        stray,

  // CTU closes
  output logic        closed_valid,
  output logic        closed_error,
  output logic        closed_sub,
  output logic [3:0]  closed_cause,
  output logic        closed_row_end,
  output logic        closed_left_col,
  output logic [2:0]  closed_left_buf,
  output logic        closed_right_col,
  output logic [2:0]  closed_right_buf,

  // closes for the classifier
  output logic        close_push,
  output logic [71:0] close_word,
  input  logic        close_room,

  // returned resources
  input  logic        slot_free,
  input  logic        left_free,
  input  logic        right_free
);

  // Expected position and the picture's first header
  logic        mode_sub;
  logic        open;
  logic        dec_resync;
  logic        smp_resync;
  logic [3:0]  expect_col;
  logic [7:0]  expect_row;
  logic        expect_start;
  logic [63:0] pic_hdr;
  logic        have_pic;
  logic [7:0]  skip_pic;
  logic [7:0]  pic_next;

  assign pic_next = pic_hdr[7:0] + 8'd1;

  // CTU in flight
  logic [63:0] cur_hdr;
  logic        cur_pos_ok;
  logic        cur_none;
  logic        cur_start;
  logic [7:0]  cur_pic;
  logic        cur_check;
  logic [6:0]  cur_area;
  logic        cur_row_end;
  logic        cur_left_col;
  logic [2:0]  cur_left_buf;
  logic        cur_right_col;
  logic [2:0]  cur_right_buf;

  // Resources
  logic [4:0]  slots_used;
  logic [3:0]  left_used;
  logic [3:0]  right_used;
  logic [3:0]  slot_next;
  logic [2:0]  left_next;
  logic [2:0]  right_next;

  // Prepared candidate
  logic        cand_valid;
  logic        cand_pos_ok;
  logic [63:0] cand_hdr;
  logic [3:0]  cand_width8;
  logic [3:0]  cand_height8;
  logic [6:0]  cand_area;
  logic        cand_need_left;
  logic        cand_need_right;
  logic        cand_start;
  logic [7:0]  cand_pic;
  logic        cand_future;
  logic        cand_stray;
  logic [7:0]  cand_target;
  logic        changed_q;

  // Step to the next position
  logic [3:0]  next_col;
  logic [7:0]  next_row;
  logic        next_start;

  always_comb begin
    next_col   = expect_col + 4'd1;
    next_row   = expect_row;
    next_start = 1'b0;
    if (expect_col == pic_hdr[31:28]) begin
      next_col = 4'd0;
      if (expect_row == pic_hdr[55:48]) begin
        next_row   = 8'd0;
        next_start = 1'b1;
      end else begin
        next_row = expect_row + 8'd1;
      end
    end
  end

  // Check the candidate header against its position
  logic [63:0] head_hdr;
  logic        head_present;
  logic [3:0]  want_col;
  logic [7:0]  want_row;
  logic        want_start;
  logic        geom_legal;
  logic        pos_ok;
  logic [7:0]  want_pic;
  logic [7:0]  head_ahead;
  logic        head_future;
  logic        head_stray;
  logic [63:0] fixed_hdr;
  logic [63:0] next_hdr;
  logic [7:0]  sub_ctu_x;
  logic [3:0]  clamp_width8;
  logic [3:0]  clamp_height8;
  logic        need_left;
  logic        need_right;
  logic [9:0]  cand_beats;

  always_comb begin
    if (open) begin
      head_hdr     = dec_next_hdr;
      head_present = dec_next_present;
      want_col     = next_col;
      want_row     = next_row;
      want_start   = next_start;
    end else begin
      head_hdr     = dec_head_hdr;
      head_present = dec_head_present;
      want_col     = expect_col;
      want_row     = expect_row;
      want_start   = expect_start;
    end
    if (mode_sub) begin
      want_col   = expect_col;
      want_row   = expect_row;
      want_start = 1'b0;
    end

    // Number the position's picture. Any number is taken at the first picture after reset.
    want_pic   = want_start ? pic_next : pic_hdr[7:0];
    geom_legal = (head_hdr[35:32] != 4'd0) && (head_hdr[35:32] <= 4'd8) && (head_hdr[39:36] != 4'd0) && (head_hdr[39:36] <= 4'd8);
    pos_ok     = geom_legal && (head_hdr[27:24] == want_col) && (head_hdr[23:16] == want_row) && (head_hdr[46] == want_start) && ((head_hdr[7:0] == want_pic) || !have_pic);

    // Count a picture start ahead of the expected number, 1 to 127 inside a picture and 1 to 126
    // where a start is due (2 to 127 past the last picture), and flag a CTU without a start where
    // one is due
    head_ahead  = head_hdr[7:0] - want_pic;
    head_future = have_pic && !mode_sub && head_hdr[46] && (head_ahead != 8'd0) && !head_ahead[7] && !(want_start && (&head_ahead[6:0]));
    head_stray  = !mode_sub && want_start && !head_hdr[46];

    // Force the expected position into a header that missed it, so that one record stands for each position
    sub_ctu_x = pic_hdr[15:8] + {4'd0, want_col};
    if (want_start) begin
      fixed_hdr = {8'h00, head_hdr[55:48], 2'b01, head_hdr[45:28], 4'd0, 8'd0, head_hdr[15:0]};
    end else begin
      fixed_hdr = {8'h00, pic_hdr[55:48], 2'b00, head_hdr[45:32], pic_hdr[31:28], want_col, want_row, sub_ctu_x, pic_hdr[7:0]};
    end

    // Build a position that gets no decision CTU like a substitute
    if (mode_sub || head_future) begin
      next_hdr = {8'h00, pic_hdr[55:48], 2'b00, pic_hdr[45:28], want_col, want_row, sub_ctu_x, want_pic};
    end else if (pos_ok) begin
      next_hdr = {8'h00, head_hdr[55:48], 1'b0, head_hdr[46:0]};
    end else begin
      next_hdr = fixed_hdr;
    end

    // Decide the edge columns per branch so that only the last select waits for the position check
    if (mode_sub || head_future) begin
      need_left  = (want_col == 4'd0);
      need_right = (want_col == pic_hdr[31:28]);
    end else if (pos_ok) begin
      need_left  = (head_hdr[27:24] == 4'd0);
      need_right = (head_hdr[27:24] == head_hdr[31:28]);
    end else if (want_start) begin
      need_left  = 1'b1;
      need_right = (head_hdr[31:28] == 4'd0);
    end else begin
      need_left  = (want_col == 4'd0);
      need_right = (want_col == pic_hdr[31:28]);
    end

    // Clamp the geometry so that an illegal header still gives a bounded CTU
    clamp_width8  = (mode_sub || head_future) ? pic_hdr[35:32] : head_hdr[35:32];
    clamp_height8 = (mode_sub || head_future) ? pic_hdr[39:36] : head_hdr[39:36];
    if (clamp_width8 == 4'd0) begin
      clamp_width8 = 4'd1;
    end else if (clamp_width8 > 4'd8) begin
      clamp_width8 = 4'd8;
    end
    if (clamp_height8 == 4'd0) begin
      clamp_height8 = 4'd1;
    end else if (clamp_height8 > 4'd8) begin
      clamp_height8 = 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= mode_sub | head_present;
    end
  end

  always_ff @(posedge clk) begin
    cand_pos_ok     <= pos_ok;
    cand_hdr        <= next_hdr;
    cand_width8     <= clamp_width8;
    cand_height8    <= clamp_height8;
    cand_area       <= clamp_width8 * clamp_height8;
    cand_need_left  <= need_left;
    cand_need_right <= need_right;
    cand_start      <= want_start;
    cand_pic        <= want_pic;
    cand_future     <= head_future;
    cand_stray      <= head_stray;
    cand_target     <= head_hdr[7:0];
  end

  assign cand_beats = {cand_area, 3'b000} - 10'd1;

  // Verdict strobes
  logic resources_ok;
  logic keep_fire;
  logic sub_fire;
  logic alloc;

  // Classify the sample head against the open position, one cycle ahead of its use
  logic       smp_flags_ok;
  logic       smp_future_q;
  logic       smp_stray_q;
  logic [7:0] smp_ahead;

  assign smp_ahead = smp_head_pic_num - cur_pic;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_flags_ok <= 1'b0;
    end else begin
      smp_flags_ok <= smp_head_present & ~smp_pop & ~keep_fire;
    end
  end

  // Count a start from the open position's number, which is one past the last picture where a
  // start is due, so 127 past it is no jump there
  always_ff @(posedge clk) begin
    smp_future_q <= cur_check & smp_head_start & (smp_ahead != 8'd0) & ~smp_ahead[7] & ~(cur_start & (&smp_ahead[6:0]));
    smp_stray_q  <= cur_start & ~smp_head_start;
  end

  // Close the CTU in flight once both streams have framed it or shown the next picture
  logic       close_fire;
  logic       dec_done;
  logic       smp_done;
  logic       early_end;
  logic [3:0] cause;
  logic       close_error;

  assign dec_done   = cur_none | dec_head_complete;
  assign smp_done   = smp_flags_ok & ~smp_resync & (smp_future_q | (smp_head_complete & ~smp_stray_q));
  assign close_fire = ~mode_sub & open & dec_done & smp_done & close_room;
  assign early_end  = cur_none | smp_future_q;

  // Report only the position mismatch when a stream has moved on to a later picture
  always_comb begin
    cause[0]    = ~cur_pos_ok;
    cause[1]    = ~dec_head_ok;
    cause[2]    = (smp_head_count != {cur_area, 3'b000});
    cause[3]    = (smp_head_start != dec_head_hdr[46]) || (smp_head_pic_num != dec_head_hdr[7:0]);
    if (early_end) begin
      cause = 4'b0001;
    end
    close_error = |cause;
  end

  // Pick the picture that the streams resume at, the nearer one when both have moved on
  logic [7:0] resume_pic;
  logic [7:0] dec_lead;
  logic       smp_nearer;

  assign dec_lead   = skip_pic - cur_pic;
  assign smp_nearer = ~cur_none | (smp_ahead[6:0] < dec_lead[6:0]);

  always_comb begin
    resume_pic = pic_next;
    if (early_end) begin
      resume_pic = (smp_future_q && smp_nearer) ? smp_head_pic_num : skip_pic;
    end
  end

  // Drop arriving CTUs up to a picture start while resynchronising
  logic dec_drop;
  logic smp_drop;
  logic dec_sync;
  logic smp_sync;

  assign dec_drop = dec_resync & dec_head_complete & ~dec_head_hdr[46];
  assign smp_drop = smp_resync & smp_head_complete & ~smp_head_start;
  assign dec_sync = dec_resync & dec_head_present & dec_head_hdr[46];
  assign smp_sync = smp_resync & smp_head_present & smp_head_start;

  assign dec_pop = (close_fire & ~cur_none) | dec_drop;
  assign smp_pop = (close_fire & ~smp_future_q) | smp_drop;

  // Drop a CTU without a picture start where one is due, in each stream on its own
  logic dec_stray_fire;
  logic smp_stray_fire;

  assign dec_stray_fire = ~mode_sub & ~open & ~dec_resync & ~changed_q & cand_valid & cand_stray;
  assign smp_stray_fire = open & ~smp_resync & smp_flags_ok & smp_stray_q;

  // Issue the next verdict, in the same cycle as a clean close when possible
  assign resources_ok = (slots_used != 5'd16) && (!cand_need_left || left_used != 4'd8) && (!cand_need_right || right_used != 4'd8) && !job_valid;

  assign keep_fire = ~mode_sub & ~dec_resync & ~smp_resync & ~changed_q & cand_valid & ~cand_stray & resources_ok & ~frame_valid & (~open | (close_fire & ~close_error));
  assign sub_fire  = mode_sub & ~changed_q & cand_valid & resources_ok & close_room;
  assign alloc     = keep_fire | sub_fire;

  // Build the classifier close entry
  assign close_push = close_fire | sub_fire;
  assign close_word = sub_fire ? {4'd0, 2'b00, 1'b1, 1'b1, cand_hdr} : {cause, 2'b00, 1'b0, close_error, cur_hdr};

  // Skip whole pictures until the one that the streams resume at
  logic skip_more;

  assign skip_more = (pic_next != skip_pic);

  // Update the sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_sub     <= 1'b0;
      open         <= 1'b0;
      dec_resync   <= 1'b1;
      smp_resync   <= 1'b1;
      expect_col   <= 4'd0;
      expect_row   <= 8'd0;
      expect_start <= 1'b1;
      pic_hdr      <= 64'd0;
      have_pic     <= 1'b0;
      skip_pic     <= 8'd0;
      changed_q    <= 1'b1;
    end else begin
      changed_q <= close_fire | alloc | dec_drop | dec_stray_fire;

      if (dec_sync) begin
        dec_resync <= 1'b0;
      end
      if (smp_sync) begin
        smp_resync <= 1'b0;
      end
      if (dec_stray_fire) begin
        dec_resync <= 1'b1;
      end
      if (smp_stray_fire) begin
        smp_resync <= 1'b1;
      end

      // Advance past a closed CTU
      if (close_fire) begin
        open         <= keep_fire;
        expect_col   <= next_col;
        expect_row   <= next_row;
        expect_start <= next_start;
        if (close_error) begin
          dec_resync <= 1'b1;
          smp_resync <= 1'b1;
          skip_pic   <= resume_pic;
          mode_sub   <= ~next_start | (pic_next != resume_pic);
          if (next_start && pic_next != resume_pic) begin
            pic_hdr[7:0] <= pic_next;
          end
        end
      end else if (keep_fire) begin
        open <= 1'b1;
      end

      // Advance past a substitute
      if (sub_fire) begin
        expect_col   <= next_col;
        expect_row   <= next_row;
        expect_start <= next_start;
        mode_sub     <= ~next_start | skip_more;
        if (next_start && skip_more) begin
          pic_hdr[7:0] <= pic_next;
        end
      end

      // Start a picture, or number one that has no decision CTU
      if (keep_fire && cand_future) begin
        skip_pic <= cand_target;
      end
      if (keep_fire && cand_start) begin
        have_pic <= 1'b1;
        if (cand_future) begin
          pic_hdr[7:0] <= cand_pic;
        end else begin
          pic_hdr <= cand_hdr;
        end
      end
    end
  end

  // Capture the CTU that a verdict opens
  always_ff @(posedge clk) begin
    if (keep_fire) begin
      cur_hdr       <= cand_hdr;
      cur_pos_ok    <= cand_pos_ok;
      cur_none      <= cand_future;
      cur_start     <= cand_start;
      cur_pic       <= cand_pic;
      cur_check     <= have_pic;
      cur_area      <= cand_area;
      cur_row_end   <= cand_need_right;
      cur_left_col  <= cand_need_left;
      cur_left_buf  <= left_next;
      cur_right_col <= cand_need_right;
      cur_right_buf <= right_next;
    end
  end

  // Count resources one cycle behind the allocation. No verdict can follow in that cycle, because the candidate is then stale.
  logic alloc_q;
  logic alloc_left_q;
  logic alloc_right_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q       <= 1'b0;
      alloc_left_q  <= 1'b0;
      alloc_right_q <= 1'b0;
      slots_used    <= 5'd0;
      left_used     <= 4'd0;
      right_used    <= 4'd0;
      slot_next     <= 4'd0;
      left_next     <= 3'd0;
      right_next    <= 3'd0;
    end else begin
      alloc_q       <= alloc;
      alloc_left_q  <= alloc & cand_need_left;
      alloc_right_q <= alloc & cand_need_right;
      slots_used    <= slots_used + {4'd0, alloc_q} - {4'd0, slot_free};
      left_used     <= left_used + {3'd0, alloc_left_q} - {3'd0, left_free};
      right_used    <= right_used + {3'd0, alloc_right_q} - {3'd0, right_free};
      if (alloc_q) begin
        slot_next <= slot_next + 4'd1;
      end
      if (alloc_left_q) begin
        left_next <= left_next + 3'd1;
      end
      if (alloc_right_q) begin
        right_next <= right_next + 3'd1;
      end
    end
  end

  // Load the verdicts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid   <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      if (alloc) begin
        job_valid <= 1'b1;
      end else if (job_take) begin
        job_valid <= 1'b0;
      end
      if (keep_fire) begin
        frame_valid <= 1'b1;
      end else if (frame_take) begin
        frame_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      job_sub       <= sub_fire | cand_future;
      job_hdr       <= cand_hdr;
      job_slot      <= slot_next;
      job_width8    <= cand_width8;
      job_height8   <= cand_height8;
      job_left_col  <= cand_need_left;
      job_left_buf  <= left_next;
      job_right_col <= cand_need_right;
      job_right_buf <= right_next;
    end
    if (keep_fire) begin
      frame_width8     <= cand_width8;
      frame_height8    <= cand_height8;
      frame_left_avail <= (cand_hdr[27:24] != 4'd0);
      frame_top_avail  <= (cand_hdr[23:16] != 8'd0);
      frame_last_index <= cand_beats[8:0];
      frame_start      <= cand_start;
      frame_pic_num    <= cand_pic;
      frame_check      <= have_pic;
    end
  end

  // Send the close events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_valid   <= 1'b0;
      drop_start     <= 1'b0;
      smp_drop_start <= 1'b0;
      stray          <= 1'b0;
    end else begin
      closed_valid   <= close_fire | sub_fire;
      drop_start     <= (close_fire & close_error) | dec_stray_fire;
      smp_drop_start <= close_fire & close_error;
      stray          <= dec_stray_fire | smp_stray_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (close_fire) begin
      closed_error     <= close_error;
      closed_sub       <= 1'b0;
      closed_cause     <= cause;
      closed_row_end   <= cur_row_end;
      closed_left_col  <= cur_left_col;
      closed_left_buf  <= cur_left_buf;
      closed_right_col <= cur_right_col;
      closed_right_buf <= cur_right_buf;
    end else if (sub_fire) begin
      closed_error     <= 1'b1;
      closed_sub       <= 1'b1;
      closed_cause     <= 4'd0;
      closed_row_end   <= cand_need_right;
      closed_left_col  <= cand_need_left;
      closed_left_buf  <= left_next;
      closed_right_col <= cand_need_right;
      closed_right_buf <= right_next;
    end
  end

endmodule
