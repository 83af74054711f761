// Test frames of the node model

package node_frames_pkg;

  import merger_pkg::*;

  // Build the frame of one crossing from its continuous count
  function automatic logic [511:0] frame_of(input longint crossing);
    logic [511:0] frame;
    logic [31:0]  state;
    logic [15:0]  crc;
    frame = '0;
    state = 32'(crossing) * 32'd2654435761 + 32'd12345;
    for (int w = 0; w < 16; w++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      frame[32*w +: 32] = state;
    end
    frame[11:0]    = 12'(crossing % ORBIT_LENGTH);
    frame[495:442] = '0;
    crc = FRAME_CRC_PRESET;
    for (int w = 0; w < 15; w++)
      crc = frame_crc_word(crc, frame[32*w +: 32], 32);
    crc = frame_crc_word(crc, {16'd0, frame[495:480]}, 16);
    frame[511:496] = crc;
    return frame;
  endfunction

endpackage
