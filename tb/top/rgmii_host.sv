// RGMII host and PHY model

`timescale 1ns / 1ps

module rgmii_host #(
  parameter real RXC_HALF_NS = 3.9996
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);
  import host_pkg::*;

  bit rxc_running = 1'b1;

  initial begin
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
  end

  always #(RXC_HALF_NS) rxc = rxc_running ? !rxc : 1'b0;

  // Send one frame with preamble, SFD and 12 idle bytes. The data is centred on
  // RXC, as a PHY with its receive delay on gives it.
  // Senders take the wire in the order in which they asked, so a process that sends
  // back to back cannot keep the others off it.
  bit sending = 1'b0;
  int frames_sent = 0;
  int tickets_issued = 0;
  int tickets_served = 0;

  task automatic send_frame(input bytes_t frame);

    bytes_t wire_bytes;
    int ticket;
    ticket = tickets_issued;
    tickets_issued++;
    wait (!sending && ticket == tickets_served);
    sending = 1'b1;
    for (int i = 0; i < 7; i++)
      wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i])
      wire_bytes.push_back(frame[i]);
    foreach (wire_bytes[i]) begin
      @(negedge rxc);
      #2;
      rxd    = wire_bytes[i][3:0];
      rx_ctl = 1'b1;
      @(posedge rxc);
      #2;
      rxd    = wire_bytes[i][7:4];
    end
    @(negedge rxc);
    #2;
    rx_ctl = 1'b0;
    rxd    = 4'h0;
    repeat (12) @(posedge rxc);
    frames_sent++;
    tickets_served++;
    sending = 1'b0;
  endtask

  // Capture the board's frames at both edges of TXC
  byte unsigned captured [64][2048];
  int           captured_length [64];
  int           captured_count = 0;
  int           taken = 0;
  int           current_length = 0;
  int           idle_cycles = 0;
  int           shortest_gap = 1000000;
  logic [3:0]   low_nibble;
  logic         low_enable;

  always @(posedge txc) begin
    low_nibble = txd;
    low_enable = tx_ctl;
  end

  always @(negedge txc) begin
    if (low_enable && tx_ctl) begin
      if (current_length == 0 && captured_count > 0 && idle_cycles < shortest_gap)
        shortest_gap = idle_cycles;
      idle_cycles = 0;
      if (current_length < 2048)
        captured[captured_count % 64][current_length] = {txd, low_nibble};
      current_length++;
    end else begin
      idle_cycles++;
      if (current_length != 0) begin
        captured_length[captured_count % 64] = current_length;
        captured_count++;
        current_length = 0;
      end
    end
  end

  function automatic int pending();
    return captured_count - taken;
  endfunction

  function automatic void discard_pending();
    taken = captured_count;
  endfunction

  // Take the next frame, preamble removed, or return empty after the time-out
  task automatic receive_frame(output bytes_t frame, output bit preamble_ok, input real timeout_ns);
    real start;
    start = $realtime;
    frame = {};
    preamble_ok = 1'b0;
    while (taken == captured_count && $realtime - start < timeout_ns)
      #8;
    if (taken == captured_count)
      return;
    if (captured_count - taken > 64)
      $display("[%0t] rgmii_host: %0d frames overwritten before they were taken", $time,
               captured_count - taken - 64);
    preamble_ok = 1'b1;
    for (int i = 0; i < captured_length[taken % 64]; i++) begin
      if (i < 8)
        preamble_ok &= (captured[taken % 64][i] == ((i == 7) ? 8'hD5 : 8'h55));
      else
        frame.push_back(captured[taken % 64][i]);
    end
    taken++;
  endtask

endmodule
