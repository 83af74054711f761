// Node frame receiver

module node_receiver
  import merger_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [15:0] rise_bits,
  input  logic [15:0] fall_bits,
  input  logic [3:0]  lock_frames,
  input  logic [3:0]  unlock_failures,
  input  logic        clear_counters,

  // Spy write side
  input  logic        spy_arm,
  input  logic [1:0]  spy_mode,
  input  logic [10:0] spy_post,
  output logic        spy_write,
  output logic [10:0] spy_address,
  output logic [31:0] spy_word,
  output logic [1:0]  spy_state,
  output logic [1:0]  spy_arm_count,
  output logic [10:0] spy_trigger_address,

  // Alignment buffer read side, core clock
  input  logic        rd_clk,
  input  logic [4:0]  word_rd_addr,
  output logic [31:0] word_rd_data,
  input  logic        tag_rd_addr,
  output logic [14:0] tag_rd_data,

  output logic        locked,
  output logic [1:0]  state_code,
  output logic [4:0]  offset,
  output logic [4:0]  written_gray,
  output logic [31:0] frame_count,
  output logic [31:0] crc_error_count,
  output logic [31:0] bcn_error_count,
  output logic [31:0] lock_count,
  output logic [31:0] lock_loss_count
);

  typedef enum logic [1:0] {HUNT = 2'd0, CONFIRM = 2'd1, LOCKED = 2'd2} state_t;
  typedef enum logic [1:0] {SPY_IDLE = 2'd0, SPY_ARMED = 2'd1, SPY_POST = 2'd2, SPY_DONE = 2'd3} spy_t;

  state_t      state;
  logic [31:0] word;
  logic [15:0] fall_last;
  logic        odd;
  logic [3:0]  attempts;
  logic [3:0]  position;
  logic [15:0] crc;
  logic        crc_ok;
  logic        frame_pass;
  logic        lock_reached;
  logic        unlock_reached;
  logic        frame_end;
  logic [11:0] bcn_seen;
  logic        bcn_match;
  logic [11:0] prediction;
  logic [1:0]  orbit;
  logic [11:0] step_locked;
  logic        wrap_locked;
  logic [11:0] step_hunt;
  logic        wrap_hunt;
  logic [3:0]  good_count;
  logic [3:0]  bad_count;
  logic        write_slot;
  logic        writing;

  logic [15:0] crc_data;
  logic [15:0] crc_carry;
  logic [15:0] crc_check;
  logic        crc_match;
  state_t      state_pass;
  state_t      state_fail;
  logic        keep_on_fail;
  logic        trigger_any;
  logic        trigger_pass;
  logic        trigger_fail;
  logic [11:0] next_prediction_held;
  logic [1:0]  next_orbit_held;
  logic        next_slot_held;
  state_t      next_state;
  logic [11:0] next_prediction;
  logic [1:0]  next_orbit;
  logic        next_slot;
  logic        word_write;
  logic        tag_write;
  logic [4:0]  word_wr_addr;
  logic [14:0] tag_word;
  logic [3:0]  lock_limit;
  logic [3:0]  unlock_limit;
  logic        slip;

  spy_t        spy;
  logic [10:0] spy_remaining;
  logic        spy_trigger;

  // Form words at the current half-word offset
  always_ff @(posedge clk)
    fall_last <= fall_bits;

  assign word = odd ? {rise_bits, fall_last} : {fall_bits, rise_bits};

  // Expand the CRC into XOR trees. The bit-serial form maps to a LUT chain about
  // seven deep, which does not meet the node clock.
  for (genvar k = 0; k < 16; k++) begin : g_crc
    localparam logic [47:0] WORD_TERMS = crc_parity(k, 32);
    localparam logic [47:0] HALF_TERMS = crc_parity(k, 16);
    localparam logic        SEED = ^(FRAME_CRC_PRESET & WORD_TERMS[47:32]);

    assign crc_data[k]  = ^(word & WORD_TERMS[31:0]) ^ (position == 4'd0 ? SEED : 1'b0);
    assign crc_carry[k] = ^(crc & WORD_TERMS[47:32]);
    assign crc_check[k] = ^(crc & HALF_TERMS[47:32]) ^ ^(word[15:0] & HALF_TERMS[15:0]) ^ word[16+k];
  end

  assign crc_match = crc_check == 16'd0;

  // Lock a frame count of at least 3 so that both slots are written before the lock
  assign lock_limit   = lock_frames < 4'd3 ? 4'd3 : lock_frames;
  assign unlock_limit = unlock_failures == 4'd0 ? 4'd1 : unlock_failures;

  always_comb begin
    next_prediction = step_locked;
    next_orbit      = orbit + {1'b0, wrap_locked};
    if (state == HUNT) begin
      next_prediction = step_hunt;
      next_orbit      = orbit + {1'b0, wrap_hunt};
    end
    if (frame_pass)
      next_state = state_pass;
    else
      next_state = state_fail;
  end

  assign next_slot = slot_of(next_prediction[3:0], next_orbit);
  assign slip      = frame_end && state == HUNT && !frame_pass;

  // Prepare both outcomes of the verdict ahead of the verdict cycle. The inputs change
  // only in the verdict cycle and at word 2, so the copies are current at every verdict.
  always_ff @(posedge clk) begin
    lock_reached   <= good_count + 1'b1 >= lock_limit;
    unlock_reached <= bad_count + 1'b1 >= unlock_limit;

    next_prediction_held <= next_prediction;
    next_orbit_held      <= next_orbit;
    next_slot_held       <= next_slot;

    case (state)
      HUNT: begin
        state_pass <= CONFIRM;
        state_fail <= HUNT;
      end
      CONFIRM: begin
        state_pass <= CONFIRM;
        if (lock_reached)
          state_pass <= LOCKED;
        state_fail <= HUNT;
      end
      LOCKED: begin
        state_pass <= LOCKED;
        state_fail <= LOCKED;
        if (unlock_reached)
          state_fail <= HUNT;
      end
      default: begin
        state_pass <= HUNT;
        state_fail <= HUNT;
      end
    endcase
    keep_on_fail <= state == LOCKED && !unlock_reached;

    trigger_any  <= spy_mode == 2'd0;
    trigger_pass <= spy_mode == 2'd3 && state == CONFIRM && lock_reached;
    trigger_fail <= (spy_mode == 2'd1 && state != HUNT)
                    || (spy_mode == 2'd2 && state == LOCKED && unlock_reached);
  end

  // Framing, hunting and lock
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      state       <= HUNT;
      odd         <= 1'b0;
      attempts    <= '0;
      position    <= '0;
      crc         <= FRAME_CRC_PRESET;
      crc_ok      <= 1'b0;
      frame_pass  <= 1'b0;
      frame_end   <= 1'b0;
      bcn_seen    <= '0;
      bcn_match   <= 1'b0;
      prediction  <= '0;
      orbit       <= '0;
      step_locked <= '0;
      wrap_locked <= 1'b0;
      step_hunt   <= '0;
      wrap_hunt   <= 1'b0;
      good_count  <= '0;
      bad_count   <= '0;
      write_slot  <= 1'b0;
      writing     <= 1'b0;
    end else begin
      // Accumulate and check the CRC
      if (position == 4'd0) begin
        crc       <= crc_data;
        bcn_seen  <= word[11:0];
        bcn_match <= word[11:0] == (frame_end ? next_prediction_held : prediction);
      end else if (position != 4'd15) begin
        crc <= crc_carry ^ crc_data;
      end
      if (position == 4'd15) begin
        crc_ok     <= crc_match;
        frame_pass <= crc_match && (state == HUNT || bcn_match);
      end
      frame_end <= position == 4'd15;

      // Precompute both predictions for the next frame
      if (position == 4'd2) begin
        step_locked <= bcn_add(prediction, 8);
        wrap_locked <= 13'(prediction) + 13'd8 >= 13'(ORBIT_LENGTH);
        step_hunt   <= bcn_add(bcn_seen, 8);
        wrap_hunt   <= 13'(bcn_seen) + 13'd8 >= 13'(ORBIT_LENGTH);
      end

      // Step the offset after a failed hunt: 16 even offsets, then 16 odd ones
      if (slip) begin
        attempts <= attempts + 1'b1;
        if (attempts == 4'd15)
          odd <= ~odd;
      end else begin
        position <= position + 1'b1;
      end

      if (frame_end) begin
        state      <= next_state;
        prediction <= next_prediction_held;
        orbit      <= next_orbit_held;
        write_slot <= next_slot_held;
        writing    <= frame_pass || keep_on_fail;
        if (state == HUNT)
          good_count <= 4'd1;
        else if (frame_pass)
          good_count <= good_count + 1'b1;
        if (state != LOCKED || frame_pass)
          bad_count <= '0;
        else
          bad_count <= bad_count + 1'b1;
      end
    end
  end

  assign locked     = state == LOCKED;
  assign state_code = state;
  assign offset     = {odd, attempts};

  // Buffer writes. Word 0 of a frame is written in the verdict cycle of the frame before,
  // so its enable comes straight from the verdict and its slot from the held next slot.
  assign word_write   = enable && (frame_end ? frame_pass || keep_on_fail : writing);
  assign word_wr_addr = {frame_end ? next_slot_held : write_slot, position};
  assign tag_write    = enable && frame_end && writing;
  assign tag_word     = {state == LOCKED && frame_pass, orbit, prediction};

  ram_sdp #(.WIDTH(32), .DEPTH_LOG2(5)) u_words (
    .wr_clk(clk), .wr_en(word_write), .wr_addr(word_wr_addr), .wr_data(word),
    .rd_clk(rd_clk), .rd_en(1'b1), .rd_addr(word_rd_addr), .rd_data(word_rd_data)
  );

  ram_sdp #(.WIDTH(15), .DEPTH_LOG2(1)) u_tags (
    .wr_clk(clk), .wr_en(tag_write), .wr_addr(write_slot), .wr_data(tag_word),
    .rd_clk(rd_clk), .rd_en(1'b1), .rd_addr(tag_rd_addr), .rd_data(tag_rd_data)
  );

  // Publish the written address in Gray code for the phase monitor
  always_ff @(posedge clk)
    written_gray <= word_wr_addr ^ (word_wr_addr >> 1);

  // Counters
  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      frame_count     <= '0;
      crc_error_count <= '0;
      bcn_error_count <= '0;
      lock_count      <= '0;
      lock_loss_count <= '0;
    end else if (enable && frame_end) begin
      if (state != HUNT)
        frame_count <= frame_count + 1'b1;
      if (state != HUNT && !crc_ok)
        crc_error_count <= crc_error_count + 1'b1;
      if (state != HUNT && crc_ok && !bcn_match)
        bcn_error_count <= bcn_error_count + 1'b1;
      if (state == CONFIRM && frame_pass && lock_reached)
        lock_count <= lock_count + 1'b1;
      if (state == LOCKED && !frame_pass && unlock_reached)
        lock_loss_count <= lock_loss_count + 1'b1;
    end
  end

  // Spy: ring capture while armed, then a fixed count after the trigger
  assign spy_trigger = trigger_any || (frame_end && (frame_pass ? trigger_pass : trigger_fail));

  always_ff @(posedge clk) begin
    if (rst) begin
      spy                 <= SPY_IDLE;
      spy_address         <= '0;
      spy_remaining       <= '0;
      spy_arm_count       <= '0;
      spy_trigger_address <= '0;
    end else begin
      if (spy_write)
        spy_address <= spy_address + 1'b1;
      case (spy)
        SPY_ARMED: if (spy_trigger) begin
          if (spy_post == 11'd0)
            spy <= SPY_DONE;
          else
            spy <= SPY_POST;
          spy_remaining       <= spy_post;
          spy_trigger_address <= spy_address;
        end
        SPY_POST: begin
          spy_remaining <= spy_remaining - 1'b1;
          if (spy_remaining == 11'd1)
            spy <= SPY_DONE;
        end
        default: ;
      endcase
      if (spy_arm) begin
        spy           <= SPY_ARMED;
        spy_address   <= '0;
        spy_arm_count <= spy_arm_count + 1'b1;
      end
    end
  end

  assign spy_write = spy == SPY_ARMED || spy == SPY_POST;
  assign spy_word  = word;
  assign spy_state = spy;

endmodule
