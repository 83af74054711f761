// Ethernet port package

package eth_pkg;

  // Addresses and ports
  localparam logic [15:0] ETHERTYPE_IPV4  = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP   = 16'h0806;
  localparam logic [15:0] REGISTER_PORT   = 16'h4D52;
  localparam logic [15:0] READOUT_PORT    = 16'h4D45;

  // Register protocol
  localparam logic [15:0] REGISTER_MAGIC  = 16'h4D52;
  localparam logic [7:0]  PROTOCOL_VERSION = 8'd1;
  localparam logic [7:0]  TYPE_OPEN       = 8'h01;
  localparam logic [7:0]  TYPE_REQUEST    = 8'h02;
  localparam logic [7:0]  TYPE_OPEN_REPLY = 8'h81;
  localparam logic [7:0]  TYPE_RESPONSE   = 8'h82;
  localparam logic [7:0]  TYPE_REJECT     = 8'hE0;

  localparam logic [7:0]  REASON_OLD_SEQUENCE = 8'd1;
  localparam logic [7:0]  REASON_STALE_SESSION = 8'd2;
  localparam logic [7:0]  REASON_RESTARTING   = 8'd3;

  localparam logic [7:0]  STATUS_OK         = 8'd0;
  localparam logic [7:0]  STATUS_IN_RESET   = 8'd1;
  localparam logic [7:0]  STATUS_BAD_ADDRESS = 8'd2;

  localparam int MAX_OPERATIONS = 120;
  localparam int REQUEST_HEADER_BYTES = 10;
  localparam int RESPONSE_OPERATION_BYTES = 12;

  // Readout payload, first word and length
  localparam logic [31:0] READOUT_FIRST_WORD = 32'h4D45_0110;
  localparam int READOUT_WORDS = 26;

  // Receive FCS residue of the reflected CRC-32 register
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB_20E3;

  // Received datagram that needs an answer
  typedef struct packed {
    logic        arp;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    logic [7:0]  kind;
    logic [15:0] session;
    logic [15:0] sequence_number;
    logic [15:0] count;
  } rx_request_t;

  // CRC-32 of Ethernet, one byte, LSB first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      if (value[0] ^ data[i])
        value = (value >> 1) ^ 32'hEDB8_8320;
      else
        value = value >> 1;
    end
    return value;
  endfunction

endpackage
