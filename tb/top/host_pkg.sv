// Host frame building and parsing
package host_pkg;

  typedef byte unsigned bytes_t[$];

  // Append a big-endian field
  function automatic void put(ref bytes_t data, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      data.push_back(value[8*i +: 8]);
  endfunction

  // Read a big-endian field, zero past the end
  function automatic logic [63:0] get(input bytes_t data, input int offset, input int count);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < count; i++)
      value = {value[55:0], (offset + i < data.size()) ? data[offset + i] : 8'h00};
    return value;
  endfunction

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = (crc[0] ^ data[i][b]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return ~crc;
  endfunction

  // Pad to 60 bytes and append the FCS
  function automatic bytes_t finish_frame(input bytes_t frame, input bit corrupt);
    bytes_t result;
    logic [31:0] fcs;
    result = frame;
    while (result.size() < 60)
      result.push_back(8'h00);
    fcs = crc32(result);
    if (corrupt)
      fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++)
      result.push_back(fcs[8*i +: 8]);
    return result;
  endfunction

  function automatic logic [15:0] ip_checksum(input logic [15:0] ip_length, input logic [31:0] source_ip,
                                              input logic [31:0] destination_ip);
    logic [31:0] sum;
    sum = 32'h4500 + 32'(ip_length) + 32'h4000 + 32'h4011 + 32'(source_ip[31:16]) + 32'(source_ip[15:0])
          + 32'(destination_ip[31:16]) + 32'(destination_ip[15:0]);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  // UDP over IPv4 as the board sends it: identification 0, don't fragment, TTL 64,
  // no UDP checksum
  function automatic bytes_t udp_frame(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                                       input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                       input logic [15:0] source_port, input logic [15:0] destination_port,
                                       input bytes_t payload, input bit corrupt);
    bytes_t frame;
    logic [15:0] ip_length;
    ip_length = 16'(payload.size() + 28);
    put(frame, 64'(destination_mac), 6);
    put(frame, 64'(source_mac), 6);
    put(frame, 64'h0800_4500, 4);
    put(frame, 64'(ip_length), 2);
    put(frame, 64'h0000_4000_4011, 6);
    put(frame, 64'(ip_checksum(ip_length, source_ip, destination_ip)), 2);
    put(frame, 64'(source_ip), 4);
    put(frame, 64'(destination_ip), 4);
    put(frame, 64'(source_port), 2);
    put(frame, 64'(destination_port), 2);
    put(frame, 64'(payload.size() + 8), 2);
    put(frame, 64'h0, 2);
    foreach (payload[i])
      frame.push_back(payload[i]);
    return finish_frame(frame, corrupt);
  endfunction

  // Ones' complement sum of 16-bit words, an odd last byte padded with zero
  function automatic logic [15:0] ones_sum(input bytes_t data, input int first, input int count);
    logic [31:0] sum;
    sum = 32'h0;
    for (int i = 0; i < count; i += 2)
      sum += 32'({data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00});
    while (sum[31:16] != 16'h0)
      sum = (sum & 32'hFFFF) + (sum >> 16);
    return sum[15:0];
  endfunction

  // ICMP echo over IPv4, without padding and FCS. The IP fields are given whole, so a test
  // can build a fragment or a reply with the header that the board is specified to send.
  // A non-zero checksum_flip is XORed into the ICMP checksum after it is computed.
  function automatic bytes_t icmp_echo_body(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                                            input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                            input logic [15:0] identification, input logic [15:0] fragment,
                                            input logic [7:0] ttl, input logic [7:0] icmp_type,
                                            input logic [15:0] identifier, input logic [15:0] sequence_number,
                                            input bytes_t data, input logic [15:0] checksum_flip);
    bytes_t frame;
    logic [15:0] checksum;
    put(frame, 64'(destination_mac), 6);
    put(frame, 64'(source_mac), 6);
    put(frame, 64'h0800_4500, 4);
    put(frame, 64'(data.size() + 28), 2);
    put(frame, 64'(identification), 2);
    put(frame, 64'(fragment), 2);
    put(frame, {56'h0, ttl}, 1);
    put(frame, 64'h01_0000, 3);
    put(frame, 64'(source_ip), 4);
    put(frame, 64'(destination_ip), 4);
    checksum = ~ones_sum(frame, 14, 20);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];

    put(frame, {56'h0, icmp_type}, 1);
    put(frame, 64'h00_0000, 3);
    put(frame, 64'(identifier), 2);
    put(frame, 64'(sequence_number), 2);
    foreach (data[i])
      frame.push_back(data[i]);
    checksum = ~ones_sum(frame, 34, data.size() + 8) ^ checksum_flip;
    frame[36] = checksum[15:8];
    frame[37] = checksum[7:0];
    return frame;
  endfunction

  function automatic bytes_t icmp_echo_frame(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                                             input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                             input logic [15:0] identification, input logic [15:0] fragment,
                                             input logic [7:0] ttl, input logic [7:0] icmp_type,
                                             input logic [15:0] identifier, input logic [15:0] sequence_number,
                                             input bytes_t data, input logic [15:0] checksum_flip);
    return finish_frame(icmp_echo_body(destination_mac, source_mac, source_ip, destination_ip, identification,
                                       fragment, ttl, icmp_type, identifier, sequence_number, data, checksum_flip),
                        1'b0);
  endfunction

  // Set the ICMP checksum again over the IPv4 total length less 20 bytes
  function automatic void icmp_checksum_again(ref bytes_t frame);
    logic [15:0] checksum;
    frame[36] = 8'h00;
    frame[37] = 8'h00;
    checksum = ~ones_sum(frame, 34, int'(get(frame, 16, 2)) - 20);
    frame[36] = checksum[15:8];
    frame[37] = checksum[7:0];
  endfunction

  // Set the IPv4 header checksum again after a test has changed a header byte
  function automatic void ip_checksum_again(ref bytes_t frame);
    logic [15:0] checksum;
    frame[24] = 8'h00;
    frame[25] = 8'h00;
    checksum = ~ones_sum(frame, 14, 20);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
  endfunction

  function automatic bytes_t arp_frame(input bit request, input logic [47:0] sender_mac,
                                       input logic [31:0] sender_ip, input logic [47:0] target_mac,
                                       input logic [31:0] target_ip);
    bytes_t frame;
    put(frame, request ? 64'hFFFF_FFFF_FFFF : 64'(target_mac), 6);
    put(frame, 64'(sender_mac), 6);
    put(frame, 64'h0806_0001_0800_0604, 8);
    put(frame, request ? 64'h1 : 64'h2, 2);
    put(frame, 64'(sender_mac), 6);
    put(frame, 64'(sender_ip), 4);
    put(frame, request ? 64'h0 : 64'(target_mac), 6);
    put(frame, 64'(target_ip), 4);
    return finish_frame(frame, 1'b0);
  endfunction

  function automatic bytes_t register_header(input logic [7:0] kind, input logic [15:0] session,
                                             input logic [15:0] sequence_number);
    bytes_t payload;
    put(payload, {16'h4D52, 8'h01, kind, session, sequence_number}, 8);
    return payload;
  endfunction

  // Operations as {op, address, data}
  function automatic bytes_t request_payload(input logic [15:0] session, input logic [15:0] sequence_number,
                                             input logic [63:0] operations[$]);
    bytes_t payload;
    payload = register_header(8'h02, session, sequence_number);
    put(payload, 64'(operations.size()), 2);
    foreach (operations[i])
      put(payload, operations[i], 8);
    return payload;
  endfunction

  // Answers as {op, address, data, status}
  function automatic bytes_t response_payload(input logic [15:0] session, input logic [15:0] sequence_number,
                                              input logic [71:0] answers[$]);
    bytes_t payload;
    payload = register_header(8'h82, session, sequence_number);
    put(payload, 64'(answers.size()), 2);
    foreach (answers[i]) begin
      put(payload, answers[i][71:8], 8);
      put(payload, 64'(answers[i][7:0]) << 24, 4);
    end
    return payload;
  endfunction

  function automatic bytes_t reject_payload(input logic [15:0] session, input logic [15:0] sequence_number,
                                            input logic [7:0] reason);
    bytes_t payload;
    payload = register_header(8'hE0, session, sequence_number);
    payload.push_back(reason);
    return payload;
  endfunction

  function automatic logic [63:0] read_op(input logic [23:0] address);
    return {8'd1, address, 32'd0};
  endfunction

  function automatic logic [63:0] write_op(input logic [23:0] address, input logic [31:0] data);
    return {8'd2, address, data};
  endfunction

  function automatic logic [71:0] answer(input logic [63:0] operation, input logic [7:0] status);
    return {operation, status};
  endfunction

  // UDP payload of a frame, empty when the frame is not UDP over IPv4
  function automatic bytes_t udp_payload(input bytes_t frame);
    bytes_t payload;
    int length;
    if (frame.size() < 46 || get(frame, 12, 2) != 64'h0800 || frame[23] != 8'h11)
      return payload;
    length = int'(get(frame, 38, 2)) - 8;
    for (int i = 0; i < length && 42 + i < frame.size(); i++)
      payload.push_back(frame[42 + i]);
    return payload;
  endfunction

  function automatic string show(input bytes_t data);
    string text;
    text = "";
    foreach (data[i])
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

endpackage
