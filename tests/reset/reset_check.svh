// Unknown control outputs after reset

  bit checking = 1'b0;
  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  int samples = 0;

  // Count the controls that start unknown
  initial begin
    int count;
    #1ns count = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      count += $isunknown(controls[index]);
    end
    $display("reset check: %0d of %0d control outputs unknown at %0t", count, CONTROLS, $realtime);
  end

  // Sample the controls between core edges
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("reset check: %s is %b at %0t", names[index], controls[index], $realtime);
          end
          unknown[index]++;
        end
      end
    end
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("reset check: %s unknown in %0d of %0d samples, first at %0t", names[index], unknown[index],
                 samples, first_unknown[index]);
        failed++;
      end
    end
    if (samples == 0) begin
      $error("reset check: FAIL, no samples taken");
    end else if (failed != 0) begin
      $error("reset check: FAIL, %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    end else begin
      $display("reset check: PASS, %0d control outputs known in all %0d samples", CONTROLS, samples);
    end
  endtask
