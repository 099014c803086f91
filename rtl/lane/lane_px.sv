// Sample beats and closes to the classifier

module lane_px (
  input  logic         clk,
  input  logic         rst_n,

  // sample beats, {tlast, pic_num, pic_start, samples}
  input  logic         smp_beat_valid,
  output logic         smp_beat_ready,
  input  logic [249:0] smp_beat_data,

  // verdict from the sequencer
  input  logic         frame_valid,
  output logic         frame_take,
  input  logic [3:0]   frame_width8,
  input  logic [3:0]   frame_height8,
  input  logic         frame_left_avail,
  input  logic         frame_top_avail,
  input  logic [8:0]   frame_last_index,
  input  logic         frame_start,
  input  logic [7:0]   frame_pic_num,
  input  logic         frame_check,
  input  logic         drop_start,

  // closes from the sequencer
  input  logic         close_push,
  input  logic [71:0]  close_word,
  output logic         close_room,

  // classifier
  output logic         px_valid,
  input  logic         px_ready,
  output logic [239:0] px_data,
  output logic         px_first,
  output logic         px_last,
  output logic [3:0]   px_width8,
  output logic [3:0]   px_height8,
  output logic         px_left_avail,
  output logic         px_top_avail,
  output logic         close_valid,
  input  logic         close_ready,
  output logic [71:0]  close_info
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_KEEP,
    S_PAD,
    S_CUT,
    S_DROP
  } state_t;

  state_t      state;
  logic        resync;
  logic [8:0]  index;
  logic [8:0]  last_index;
  logic [3:0]  cur_width8;
  logic [3:0]  cur_height8;
  logic        cur_left;
  logic        cur_top;

  logic        beat_last;
  logic        beat_start;
  logic [7:0]  beat_ahead;
  logic        beat_drop;
  logic        beat_future;
  logic        at_end;
  logic        px_fire;
  logic        px_done;

  assign beat_last  = smp_beat_data[249];
  assign beat_start = smp_beat_data[240];
  assign at_end     = (index == last_index);

  // Drop a CTU without a picture start while resynchronising or where a start is due, and leave a later picture's start for its own position
  assign beat_ahead  = smp_beat_data[248:241] - frame_pic_num;
  assign beat_drop   = ~beat_start & (resync | (frame_valid & frame_start));

  // A verdict that starts a picture carries a number one past the last picture, so a start 127
  // past it is no jump
  assign beat_future = frame_check & beat_start & (beat_ahead != 8'd0) & ~beat_ahead[7] & ~(frame_start & (&beat_ahead[6:0]));

  // Present the first beat with the geometry of the waiting verdict
  always_comb begin
    px_valid       = 1'b0;
    px_first       = 1'b0;
    px_last        = 1'b0;
    smp_beat_ready = 1'b0;
    frame_take     = 1'b0;
    px_data        = smp_beat_data[239:0];
    case (state)
      S_IDLE: begin
        if (smp_beat_valid) begin
          if (beat_drop) begin
            smp_beat_ready = 1'b1;
          end else if (frame_valid && beat_future) begin
            px_valid   = 1'b1;
            px_first   = 1'b1;
            px_data    = '0;
            frame_take = px_ready;
          end else if (frame_valid) begin
            px_valid       = 1'b1;
            px_first       = 1'b1;
            smp_beat_ready = px_ready;
            frame_take     = px_ready;
          end
        end
      end
      S_KEEP: begin
        px_valid       = smp_beat_valid;
        px_last        = at_end;
        smp_beat_ready = px_ready;
      end
      S_PAD: begin
        px_valid = 1'b1;
        px_last  = at_end;
        px_data  = '0;
      end
      default: begin
        smp_beat_ready = 1'b1;
      end
    endcase
  end

  always_comb begin
    if (state == S_IDLE) begin
      px_width8     = frame_width8;
      px_height8    = frame_height8;
      px_left_avail = frame_left_avail;
      px_top_avail  = frame_top_avail;
    end else begin
      px_width8     = cur_width8;
      px_height8    = cur_height8;
      px_left_avail = cur_left;
      px_top_avail  = cur_top;
    end
  end

  assign px_fire = px_valid & px_ready;
  assign px_done = px_fire & px_last;

  // Pad a short CTU with zero beats and cut a long one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= S_IDLE;
      resync <= 1'b1;
      index  <= 9'd0;
    end else begin
      if (drop_start) begin
        resync <= 1'b1;
      end
      case (state)
        S_IDLE: begin
          if (smp_beat_valid && beat_drop) begin
            resync <= 1'b1;
            if (!beat_last) begin
              state <= S_DROP;
            end
          end else if (px_fire && beat_future) begin
            index <= 9'd1;
            state <= S_PAD;
          end else if (px_fire) begin
            resync <= 1'b0;
            index  <= 9'd1;
            if (beat_last) begin
              state <= S_PAD;
            end else begin
              state <= S_KEEP;
            end
          end
        end
        S_KEEP: begin
          if (px_fire) begin
            index <= index + 9'd1;
            if (at_end) begin
              state <= beat_last ? S_IDLE : S_CUT;
            end else if (beat_last) begin
              state <= S_PAD;
            end
          end
        end
        S_PAD: begin
          if (px_fire) begin
            index <= index + 9'd1;
            if (at_end) begin
              state <= S_IDLE;
            end
          end
        end
        default: begin
          if (smp_beat_valid && beat_last) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (frame_take) begin
      cur_width8  <= frame_width8;
      cur_height8 <= frame_height8;
      cur_left    <= frame_left_avail;
      cur_top     <= frame_top_avail;
      last_index  <= frame_last_index;
    end
  end

  // Queue the closes in CTU order
  logic [71:0] close_q [4];
  logic [2:0]  close_wr;
  logic [2:0]  close_rd;
  logic [2:0]  close_count;
  logic [2:0]  px_ctus;
  logic        close_pop;
  logic        head_sub;

  assign close_room = (close_count != 3'd4);
  assign head_sub   = close_q[close_rd[1:0]][65];

  // Hold a close back until the classifier has taken that CTU's last beat
  assign close_valid = (close_count != 3'd0) && (head_sub || px_ctus != 3'd0);
  assign close_info  = close_q[close_rd[1:0]];
  assign close_pop   = close_valid & close_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_wr    <= 3'd0;
      close_rd    <= 3'd0;
      close_count <= 3'd0;
      px_ctus     <= 3'd0;
    end else begin
      if (close_push) begin
        close_wr <= close_wr + 3'd1;
      end
      if (close_pop) begin
        close_rd <= close_rd + 3'd1;
      end
      close_count <= close_count + {2'd0, close_push} - {2'd0, close_pop};
      px_ctus     <= px_ctus + {2'd0, px_done} - {2'd0, close_pop & ~head_sub};
    end
  end

  always_ff @(posedge clk) begin
    if (close_push) begin
      close_q[close_wr[1:0]] <= close_word;
    end
  end

endmodule
