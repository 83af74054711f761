// Node transmitter model

`timescale 1ns / 1ps

module node_model #(
  parameter longint  FIRST = 0,
  parameter realtime START = 0.0
) (
  input  logic        run,
  input  int          shift,
  input  longint      corrupt_crossing,
  output logic        clk,
  output logic [15:0] line
);

  import node_frames_pkg::*;

  longint half_index;

  function automatic logic [15:0] half_word(input longint index);
    longint       position;
    longint       frame_index;
    longint       crossing;
    int           slot;
    logic [511:0] frame;
    position = index - longint'(shift);
    if (position < 0)
      return '0;
    frame_index = position / 32;
    slot        = int'(position % 32);
    crossing    = FIRST + 8 * frame_index;
    frame       = frame_of(crossing);
    if (crossing == corrupt_crossing)
      frame[100] = ~frame[100];
    return frame[16*slot +: 16];
  endfunction

  // Drive half-words with the clock edges centred in them
  initial begin
    clk        = 1'b0;
    line       = '0;
    half_index = 0;
    #(START);
    forever begin
      if (run) begin
        line = half_word(half_index);
        #3.125 clk = 1'b1;
        #3.125 line = half_word(half_index + 1);
        #3.125 clk = 1'b0;
        #3.125;
      end else begin
        line = '0;
        #12.5;
      end
      half_index += 2;
    end
  end

endmodule
