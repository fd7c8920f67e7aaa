module power_tb;

    // The sign-off bench runs unchanged inside, and this level only ends the run at the end of the
    // bench's power window, so that the simulator's activity covers the window alone.
    titanite_bti_tb bench ();

    string  test_name;
    longint expected_start_ps;
    longint start_ps;
    int     start_edge;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("window_start_ps=%d", expected_start_ps)) begin
            expected_start_ps = -1;
        end
        if (!(test_name inside {"workload", "partial", "idle"})) begin
            $error("no power window for test %s", test_name);
            $finish;
        end
    end

    // WINDOW
    // The bench marks the window of each load's run, and prints the same bounds for sign-off.
    initial begin
        int errors;
        wait (bench.window_start_ps >= 0);
        start_ps   = longint'($realtime * 1000.0);
        start_edge = bench.clk_edges;
        $display("WINDOW START %0d ps", start_ps);
        if (expected_start_ps >= 0 && expected_start_ps != start_ps) begin
            $error("power window starts at %0d ps, the activity at %0d ps", start_ps, expected_start_ps);
        end

        wait (bench.window_end_ps >= 0);
        errors = bench.all_errors();
        $display("WINDOW %s %0d %0d ps, %0d clk cycles, %0d frames used, %0d done, %0d bench errors",
                 test_name, start_ps, longint'($realtime * 1000.0), bench.clk_edges - start_edge,
                 bench.u_source.used_frames, bench.u_sink.frames_done, errors);
        if (errors != 0) begin
            $error("the bench failed before the end of the power window");
        end
        $finish;
    end

endmodule
