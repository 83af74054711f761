// Testbench checks

integer passed = 0;
integer failed = 0;
integer errors_in_test = 0;
string  test_name = "";

task automatic expect_true(input bit condition, input string what);
  if (!condition) begin
    errors_in_test = errors_in_test + 1;
    if (errors_in_test <= 10)
      $display("    FAIL at %0.3f ns: %s", $realtime, what);
  end
endtask

task automatic begin_test(input string name);
  test_name = name;
  errors_in_test = 0;
  $display("  %0.3f ns: %s", $realtime, name);
endtask

task automatic end_test();
  if (errors_in_test == 0) begin
    passed = passed + 1;
    $display("  PASS %s", test_name);
  end else begin
    failed = failed + 1;
    $display("  FAIL %s (%0d errors)", test_name, errors_in_test);
  end
endtask
