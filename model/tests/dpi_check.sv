// Model DPI-C smoke test
module dpi_check;

  import "DPI-C" function int model_frame_crc(input bit [511:0] frame);
  import "DPI-C" function void model_frame_pack(input int bcn, input bit [31:0] jets[12], input int towers[6],
                                                input int forward[4], output bit [511:0] frame_out);
  import "DPI-C" function int model_frame_check(input bit [511:0] frame);
  import "DPI-C" function void model_cal_reset();
  import "DPI-C" function void model_cal_write(input int half, input int eta, input int unsigned word);
  import "DPI-C" function int unsigned model_cal_read(input int half, input int eta);
  import "DPI-C" function void model_cal_select(input int half);
  import "DPI-C" function void model_process_event(input bit [511:0] frame, input int good, input int test,
                                                   input int busy, output bit [191:0] record_out);
  import "DPI-C" function void model_process_crossing(input bit [511:0] frame, input int bcn, input int good,
                                                      input int test, input int busy, output bit [191:0] record_out);
  import "DPI-C" function int model_record_check(input bit [191:0] record);
  import "DPI-C" function void model_process_layout(input bit [511:0] frame, input int bcn, input int good,
                                                    input int test, input int busy, input int layout,
                                                    input int unsigned forward_eta, output bit [191:0] record_out);
  import "DPI-C" function void model_record_empty_layout(input int bcn, input int test, input int busy,
                                                         input int layout, output bit [191:0] record_out);
  import "DPI-C" function int model_record_crc_layout(input bit [191:0] record, input int layout);
  import "DPI-C" function int model_record_check_layout(input bit [191:0] record, input int layout);
  import "DPI-C" function void model_cordic(input int x, input int y, output int magnitude, output int angle,
                                            output int saturated);
  import "DPI-C" function void model_link_serialize(input bit [191:0] record, output bit [31:0] lanes[17]);
  import "DPI-C" function int model_link_deserialize(input bit [31:0] lanes[17], output bit [191:0] record_out);
  import "DPI-C" function int model_readout_datagram(input int unsigned event_counter, input int restart_count,
                                                     input int flags, input int bcn, input int orbit,
                                                     input bit [511:0] frame, input bit [191:0] record,
                                                     output bit [31:0] words_out[26]);
  import "DPI-C" function int model_register_encode(input int kind, input int session, input int sequence_number,
                                                    input int count, input bit [31:0] operations[3],
                                                    input int reason, output byte unsigned bytes_out[64],
                                                    input int capacity);

  int passed = 0;
  int failed = 0;

  task automatic expect_equal(input string name, input int actual, input int expected);
    if (actual == expected) begin
      passed++;
      $display("  ok      %s", name);
    end else begin
      failed++;
      $display("  FAILED  %s (got %0h, expected %0h)", name, actual, expected);
    end
  endtask

  initial begin
    bit [511:0] frame;
    bit [191:0] record;
    bit [191:0] record_back;
    bit [31:0]  jets[12];
    int         towers[6];
    int         forward[4];
    bit [31:0]  lanes[17];
    bit [31:0]  words[26];
    bit [31:0]  operations[3];
    byte unsigned bytes[64];
    int         magnitude;
    int         angle;
    int         saturated;

    $display("running model DPI-C smoke test");

    // Check the frame CRC value of an all-zero frame
    frame = '0;
    expect_equal("zero frame crc", model_frame_crc(frame), 'hC9DB);

    // Pack a frame and run it through the core
    foreach (jets[j]) jets[j] = {3'd0, 5'(j), 5'(j), 10'(100 * j), 9'(j)};
    towers = '{100, -5, 6, 200, 7, -8};
    forward = '{4095, -4096, 1, -1};
    model_frame_pack(3563, jets, towers, forward, frame);
    expect_equal("packed frame good", model_frame_check(frame), 0);
    expect_equal("BCN field", int'(frame[11:0]), 3563);
    expect_equal("forward ExA field", int'(frame[454:442]), 4095);

    model_cal_reset();
    model_cal_write(1, 10, 32'({9'd256, 9'd128}));
    model_cal_select(1);
    expect_equal("calibration read back", int'(model_cal_read(1, 10)), int'({9'd256, 9'd128}));
    model_process_event(frame, 1, 0, 0, record);
    expect_equal("record crc good", model_record_check(record), 1);
    expect_equal("leading jet calibrated Et2", int'(record[18:9]), 1023);
    expect_equal("overflow from calibration", int'(record[181]), 1);
    expect_equal("BCN low bits", int'(record[179:176]), 3563 % 16);

    // Run the same frame in layout 2
    model_process_layout(frame, 3563, 1, 0, 0, 2, 32'hF000_000F, record);
    expect_equal("layout 2 record crc good", model_record_check_layout(record, 2), 1);
    expect_equal("layout 2 record fails layout 1", model_record_check(record), 0);
    expect_equal("layout 2 crc field", model_record_crc_layout(record, 2), int'(record[191:184]));
    expect_equal("layout 2 leading jet Et2", int'(record[9:0]), 1023);
    model_record_empty_layout(0, 0, 0, 2, record);
    expect_equal("layout 2 check value", int'(record[191:160]), 'hB510_0000);
    expect_equal("layout 2 check value low bits", int'(record[159:0] == '0), 1);

    model_process_crossing(frame, 77, 0, 1, 1, record);
    expect_equal("empty record status", int'(record[183:176]), 'b1101_1101);

    // Serialize the record and read it back
    model_link_serialize(record, lanes);
    expect_equal("clock lane", int'(lanes[16]), 'b0000_0011_1111);
    expect_equal("lane round trip status", model_link_deserialize(lanes, record_back), 0);
    expect_equal("lane round trip record", int'(record_back == record), 1);

    model_cordic(0, -1000, magnitude, angle, saturated);
    expect_equal("cordic angle of -y", angle, 48);
    expect_equal("cordic magnitude of -y", magnitude, 1000);
    expect_equal("cordic not saturated", saturated, 0);

    expect_equal("readout length", model_readout_datagram(5, 1, 0, 3563, 2, frame, record, words), 104);
    expect_equal("readout first word", int'(words[0]), 'h4D45_0110);

    operations = '{32'h0200_2010, 32'hDEAD_BEEF, 32'h0};
    expect_equal("register request length", model_register_encode(2, 7, 8, 1, operations, 0, bytes, 64), 18);
    expect_equal("register request byte 10", int'(bytes[10]), 2);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model DPI-C smoke test failed");
    $finish;
  end

endmodule
