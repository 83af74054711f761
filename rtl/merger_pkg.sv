// Merger board package

// Not every unit uses every constant of the shared table
/* verilator lint_off UNUSEDPARAM */
package merger_pkg;

  // Machine
  localparam int ORBIT_LENGTH   = 3564;
  localparam int NODE_COUNT     = 8;
  localparam int NODE_LINES     = 16;
  localparam int FRAME_WORDS    = 16;
  localparam int WORD_BITS      = 32;
  localparam int FRAME_BITS     = 512;
  localparam int JET_COUNT      = 12;
  localparam int JET_BITS       = 29;
  localparam int RECORD_BITS    = 192;
  localparam int LINK_LANES     = 16;
  localparam int LANE_BITS      = 12;

  // Read delay at configuration and after a board reset, in core cycles
  localparam logic [7:0] READ_DELAY_RESET = 8'd20;

  // Node frame fields
  localparam int FRAME_BCN_LSB      = 0;
  localparam int FRAME_JETS_LSB     = 12;
  localparam int FRAME_TOWERS_LSB   = 360;
  localparam int FRAME_TOWERS_BITS  = 82;
  localparam int FRAME_FORWARD_LSB  = 442;
  localparam int FRAME_FORWARD_BITS = 52;
  localparam int FRAME_CRC_LSB      = 496;

  // Tower sums within the 82-bit group
  localparam int TOWER_ET_BITS = 13;
  localparam int TOWER_XY_BITS = 14;

  // Jet object
  localparam int JET_ET1_LSB = 0;
  localparam int JET_ET1_BITS = 9;
  localparam int JET_ET2_LSB = 9;
  localparam int JET_ET2_BITS = 10;
  localparam int JET_ETA_LSB = 19;
  localparam int JET_PHI_LSB = 24;

  // Output record fields
  localparam int REC_JETS_LSB        = 0;
  localparam int REC_HT_LSB          = 116;
  localparam int REC_ET_LSB          = 128;
  localparam int REC_TOWER_MAG_LSB   = 140;
  localparam int REC_TOWER_ANGLE_LSB = 152;
  localparam int REC_JET_MAG_LSB     = 158;
  localparam int REC_JET_ANGLE_LSB   = 170;
  localparam int REC_BCN_LSB         = 176;
  localparam int REC_STATUS_LSB      = 180;
  localparam int REC_CRC_LSB         = 184;

  // Record layout 2, from R[116] up as layout 1
  localparam int REC2_JET_BITS             = 20;
  localparam int REC2_JETS_LSB             = 0;
  localparam int REC2_FWD_TOWER_MAG_LSB    = 80;
  localparam int REC2_FWD_TOWER_ANGLE_LSB  = 92;
  localparam int REC2_FWD_JET_MAG_LSB      = 98;
  localparam int REC2_FWD_JET_ANGLE_LSB    = 110;

  localparam int STATUS_EMPTY    = 0;
  localparam int STATUS_OVERFLOW = 1;
  localparam int STATUS_BUSY     = 2;
  localparam int STATUS_TEST     = 3;

  // CRCs
  localparam logic [15:0] FRAME_CRC_POLY   = 16'h1021;
  localparam logic [15:0] FRAME_CRC_PRESET = 16'hFFFF;
  localparam logic [7:0]  RECORD_CRC_POLY   = 8'h07;
  localparam logic [7:0]  RECORD_CRC_PRESET = 8'hFF;
  localparam logic [7:0]  RECORD_CRC_PRESET_LAYOUT2 = 8'h5A;

  // Core settings of register unit 2, and the items that carry them into the core:
  // sequence [43:40], kind [39:38], table address [37:32], data [31:0]
  localparam logic [31:0] FORWARD_ETA_RESET = 32'hF000000F;
  localparam int          CORE_ITEM_BITS    = 44;
  localparam logic [1:0]  ITEM_WORD         = 2'd0;
  localparam logic [1:0]  ITEM_HALF         = 2'd1;
  localparam logic [1:0]  ITEM_LAYOUT       = 2'd2;
  localparam logic [1:0]  ITEM_FORWARD      = 2'd3;

  // Register units
  localparam int UNIT_BOARD   = 0;
  localparam int UNIT_TIMING  = 1;
  localparam int UNIT_CORE    = 2;
  localparam int UNIT_LINK    = 3;
  localparam int UNIT_ALIGNER = 4;
  localparam int UNIT_NODE0   = 8;

  // Frame CRC over a 32-bit word, bits taken LSB first
  function automatic logic [15:0] frame_crc_word(input logic [15:0] crc, input logic [31:0] data,
                                                 input int bits);
    logic [15:0] value;
    value = crc;
    for (int i = 0; i < 32; i++) begin
      if (i < bits) begin
        if (value[15] ^ data[i])
          value = {value[14:0], 1'b0} ^ FRAME_CRC_POLY;
        else
          value = {value[14:0], 1'b0};
      end
    end
    return value;
  endfunction

  // Record CRC over R[183:0] from a given preset, bits taken LSB first
  function automatic logic [7:0] record_crc_preset(input logic [RECORD_BITS-1:0] record, input logic [7:0] preset);
    logic [7:0] value;
    value = preset;
    for (int i = 0; i < REC_CRC_LSB; i++) begin
      if (value[7] ^ record[i])
        value = {value[6:0], 1'b0} ^ RECORD_CRC_POLY;
      else
        value = {value[6:0], 1'b0};
    end
    return value;
  endfunction

  // Record CRC of layout 1
  function automatic logic [7:0] record_crc(input logic [RECORD_BITS-1:0] record);
    return record_crc_preset(record, RECORD_CRC_PRESET);
  endfunction

  // Record CRC of either layout, layout2 set for layout 2
  function automatic logic [7:0] record_crc_layout(input logic [RECORD_BITS-1:0] record, input logic layout2);
    return record_crc_preset(record, layout2 ? RECORD_CRC_PRESET_LAYOUT2 : RECORD_CRC_PRESET);
  endfunction

  // Alignment slot: bit 3 of (BCN + 12 x orbit) modulo 16
  function automatic logic slot_of(input logic [3:0] bcn_low, input logic [1:0] orbit_count);
    return 1'((bcn_low + {orbit_count[0], 3'b000} + {orbit_count, 2'b00}) >> 3);
  endfunction

  // Frame CRC as a parity matrix: the data bits (31:0) and CRC bits (47:32) that feed one
  // CRC bit after data_bits word bits
  function automatic logic [47:0] crc_parity(input logic [3:0] bit_index, input int data_bits);
    logic [47:0] value [16];
    logic [47:0] feedback;
    for (int j = 0; j < 16; j++)
      value[j] = 48'(1) << (32 + j);
    for (int i = 0; i < data_bits; i++) begin
      feedback = value[15] ^ (48'(1) << i);
      for (int j = 15; j > 0; j--)
        value[j] = value[j-1] ^ (FRAME_CRC_POLY[j] ? feedback : 48'd0);
      value[0] = FRAME_CRC_POLY[0] ? feedback : 48'd0;
    end
    return value[bit_index];
  endfunction

  // Next BCN modulo the orbit
  function automatic logic [11:0] bcn_add(input logic [11:0] bcn, input int step);
    int sum;
    sum = int'(bcn) + step;
    if (sum >= ORBIT_LENGTH)
      sum = sum - ORBIT_LENGTH;
    return 12'(sum);
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
