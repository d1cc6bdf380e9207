module vds_power_top;

  vds_tb vds_tb ();

  string activity_file;
  string window;
  int window_cycles = 4000;
  longint start_cycle;

`ifdef VDS_CORE_GATE_OPEN
  // the core gate held open, for the failing-input test of the idle-power check
  initial force vds_tb.dut.core_gate_open = 1'b1;
`endif

  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("window=%s", window)) window = "load";
      void'($value$plusargs("window_cycles=%d", window_cycles));

      // window start
      case (window)
        "load":
          do @(posedge vds_tb.clk); while (!(vds_tb.s_axis_tvalid && vds_tb.s_axis_tready));
        "idle": begin
          wait (vds_tb.expect_silence);
          @(posedge vds_tb.clk);
        end
        default: begin
          $display("POWER FAIL unknown window %s", window);
          $finish;
        end
      endcase
      start_cycle = vds_tb.cycle;
      $display("POWER window %s from %0t ps, cycle %0d", window, $time, start_cycle);
      $dumpfile(activity_file);
      $dumpvars;

      // window end
      if (window == "idle") begin
        while (vds_tb.expect_silence) @(posedge vds_tb.clk);
      end else begin
        repeat (window_cycles) @(posedge vds_tb.clk);
      end
      $dumpflush;
      $display("POWER window %s to %0t ps, %0d cycles, %0d points taken", window, $time,
               vds_tb.cycle - start_cycle, vds_tb.points_taken);
      $finish;
    end
  end

endmodule
