module power_tb;

    // The sign-off bench runs unchanged inside, and this level only marks the power window and ends
    // the run there, so that the simulator's activity covers the window alone.
    titanite_bti_tb bench ();

    localparam int IDLE_SETTLE = 100;     // clk cycles after the frame's last beat
    localparam int IDLE_CYCLES = 20000;

    string  test_name;
    longint expected_start_ps;
    longint start_ps;
    int     start_edge;
    bit     started;
    int     used_frames;
    int     frames_done;
    int     last_beat_edge = -1;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("window_start_ps=%d", expected_start_ps)) begin
            expected_start_ps = -1;
        end
    end

    task automatic start_window();
        started    = 1'b1;
        start_ps   = longint'($realtime * 1000.0);
        start_edge = bench.clk_edges;
        $display("WINDOW START %0d ps", start_ps);
        if (expected_start_ps >= 0 && expected_start_ps != start_ps) begin
            $error("power window starts at %0d ps, the activity at %0d ps", start_ps, expected_start_ps);
        end
    endtask

    task automatic end_window();
        int errors;
        errors = bench.all_errors();
        $display("WINDOW %s %0d %0d ps, %0d clk cycles, %0d frames used, %0d done, %0d bench errors",
                 test_name, start_ps, longint'($realtime * 1000.0), bench.clk_edges - start_edge,
                 used_frames, frames_done, errors);
        if (errors != 0) begin
            $error("the bench failed before the end of the power window");
        end
        $finish;
    endtask

    // WINDOWS
    // Full load: first frame start to the last beat of the last frame. Partial load: two whole
    // frame slots, from the first frame start to the third. Idle: after the frame's last beat.
    always @(posedge bench.clk) begin
        used_frames = bench.u_source.used_frames;
        frames_done = bench.u_sink.frames_done;
        case (test_name)
            "workload": begin
                if (!started && used_frames >= 1) begin
                    start_window();
                end
                if (started && frames_done >= 2) begin
                    end_window();
                end
            end
            "partial": begin
                if (!started && used_frames >= 1) begin
                    start_window();
                end
                if (started && used_frames >= 3) begin
                    end_window();
                end
            end
            "idle": begin
                if (last_beat_edge < 0 && frames_done >= 1) begin
                    last_beat_edge = bench.clk_edges;
                end
                if (!started && last_beat_edge >= 0 && bench.clk_edges - last_beat_edge == IDLE_SETTLE) begin
                    start_window();
                end
                if (started && bench.clk_edges - start_edge == IDLE_CYCLES) begin
                    end_window();
                end
            end
            default: begin
                $error("no power window for test %s", test_name);
                $finish;
            end
        endcase
    end

endmodule
