// Dumps the netlist's nets over a window of back-to-back measurements of the workload and ends the run behind it.
`timescale 1ns/1ps

module aoa_activity_window;

  int     first_frame;
  int     frames;
  string  dump_file;
  int     frame;
  bit     in_frame;
  longint cycle;
  longint start_cycle;

  initial begin
    if (!$value$plusargs("window_first=%d", first_frame))
      first_frame = 2;
    if (!$value$plusargs("window_frames=%d", frames))
      frames = 8;
    if (!$value$plusargs("window_dump=%s", dump_file))
      dump_file = "activity.vcd";
    frame = 0;
    in_frame = 0;
    cycle = 0;
  end

  // FRAMES
  // A frame starts with its first tap and ends with the tap that carries cir_last, as the bench counts them. Only the
  // nets of the top level are dumped, since every cell pin sits on one of them.
  always @(posedge aoa_tb.clk) begin
    cycle++;
    if (aoa_tb.rst_n && aoa_tb.cir_valid && aoa_tb.cir_ready) begin
      if (!in_frame) begin
        if (frame == first_frame) begin
          start_cycle = cycle;
          $display("WINDOW start %0d ps, frame %0d, cycle %0d", longint'($realtime * 1000.0), frame, cycle);
          $dumpfile(dump_file);
          $dumpvars(1, aoa_tb.dut);
        end
        if (frame == first_frame + frames) begin
          $display("WINDOW end %0d ps, frame %0d, %0d cycles, %0d per measurement", longint'($realtime * 1000.0),
                   frame, cycle - start_cycle, (cycle - start_cycle) / frames);
          $dumpflush;
          $finish;
        end
        frame++;
      end
      in_frame = !aoa_tb.cir_last;
    end
  end

endmodule
