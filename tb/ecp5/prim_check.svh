// Primitive test checks

integer checks = 0;
integer failures = 0;

task automatic expect_true(input bit condition, input string what);
    checks = checks + 1;
    if (!condition) begin
        failures = failures + 1;
        if (failures <= 20)
            $display("  FAIL at %0.3f ns: %s", $realtime, what);
    end
endtask

task automatic expect_near(input real value, input real target, input real tolerance, input string what);
    checks = checks + 1;
    if (value > target + tolerance || value < target - tolerance) begin
        failures = failures + 1;
        if (failures <= 20)
            $display("  FAIL at %0.3f ns: %s is %0.4f, expected %0.4f", $realtime, what, value, target);
    end
endtask

task automatic step(input string what);
    $display("  %0.3f ns: %s", $realtime, what);
endtask

task automatic finish_test(input string name);
    if (failures == 0)
        $display("PASS %s (%0d checks)", name, checks);
    else
        $display("FAIL %s (%0d of %0d checks failed)", name, failures, checks);
    $finish;
endtask
