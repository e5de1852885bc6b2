// Unit test of coef_store: write order, read data, drops and the K = 16 read pattern

`timescale 1ns / 1ps

module coef_store_tb;

  reg          clk = 1'b1;
  reg          core_reset = 1'b1;
  reg          plane_valid = 1'b0;
  reg  [7:0]   plane_row = 8'd0;
  reg          plane_sram = 1'b0;
  reg          plane_last = 1'b0;
  reg  [127:0] plane_data = 128'd0;
  reg  [7:0]   abort_pages = 8'd0;
  reg          coef_read = 1'b0;
  reg  [7:0]   coef_row = 8'd0;
  wire         plane_ready;
  wire         triangle_written;
  wire [127:0] coef_data_0;
  wire [127:0] coef_data_1;

  always #0.5 clk = ~clk;

  coef_store dut (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (1'b0),
    .plane_valid      (plane_valid),
    .plane_ready      (plane_ready),
    .plane_row        (plane_row),
    .plane_sram       (plane_sram),
    .plane_last       (plane_last),
    .plane_data       (plane_data),
    .triangle_written (triangle_written),
    .abort_pages      (abort_pages),
    .coef_read        (coef_read),
    .coef_row         (coef_row),
    .coef_data_0      (coef_data_0),
    .coef_data_1      (coef_data_1)
  );

  integer passed = 0;
  integer failed = 0;

  task check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      if (failed <= 10) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // Planes accepted and not yet written, oldest first
  reg [127:0] expect_data [0:65535];
  reg [7:0]   expect_row [0:65535];
  reg         expect_sram [0:65535];
  reg         expect_last [0:65535];
  reg         expect_drop [0:65535];
  integer     expect_head = 0;
  integer     expect_tail = 0;

  reg [127:0] model_ram_0 [0:255];
  reg [127:0] model_ram_1 [0:255];
  reg         model_known_0 [0:255];
  reg         model_known_1 [0:255];
  reg         read_known_0;
  reg         read_known_1;

  reg         read_pending = 1'b0;
  reg [127:0] read_expect_0;
  reg [127:0] read_expect_1;
  integer     stalls = 0;
  integer     writes = 0;
  integer     drops = 0;

  // Next plane of the running stream
  integer     stream_components = 16;
  integer     cycle = 0;

  // Stimulus modes
  reg         review_mode = 1'b0;
  integer     review_offset = 0;
  integer     review_phase = 0;
  integer     plane_percent = 50;
  integer     read_percent = 20;
  integer     abort_percent = 0;
  integer     abort_left = 0;
  reg         count_stalls = 1'b0;

  function automatic [127:0] random_plane();
    random_plane = {23'd0, 9'($urandom), $urandom, $urandom, $urandom};
  endfunction

  // With mixed_components, every triangle takes a new K, so that last planes of both SRAMs meet.
  reg     mixed_components = 1'b0;
  integer triangle_components = 16;
  integer component = 0;

  task automatic next_plane();
    if (component == 0) begin
      triangle_components = mixed_components ? 1 + ($urandom % 4) : stream_components;
    end
    plane_sram <= component[0];
    plane_last <= component == triangle_components - 1;
    plane_row <= 8'($urandom);
    plane_data <= random_plane();
    component = (component == triangle_components - 1) ? 0 : component + 1;
  endtask

  integer index;
  integer first_open;
  integer second_open;
  integer written_lasts;
  reg     write_0;
  reg     write_1;
  reg     matched_0;
  reg     matched_1;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!core_reset) begin
      // read data of the previous cycle
      if (read_pending && read_known_0) begin
        check(coef_data_0 === read_expect_0, "read data of SRAM 0");
      end
      if (read_pending && read_known_1) begin
        check(coef_data_1 === read_expect_1, "read data of SRAM 1");
      end

      // planes taken this cycle
      if (plane_valid && !plane_ready && count_stalls) begin
        stalls = stalls + 1;
        $display("stall at offset %0d phase %0d cycle %0d count %0d", review_offset, review_phase, cycle, dut.queue_count);
      end
      if (plane_valid && plane_ready) begin
        expect_data[expect_tail % 65536] = plane_data;
        expect_row[expect_tail % 65536] = plane_row;
        expect_sram[expect_tail % 65536] = plane_sram;
        expect_last[expect_tail % 65536] = plane_last;
        expect_drop[expect_tail % 65536] = 1'b0;
        expect_tail = expect_tail + 1;
      end

      // drops apply to every plane not yet written
      for (index = expect_head; index < expect_tail; index = index + 1) begin
        if (abort_pages[expect_row[index % 65536][7:5]]) begin
          expect_drop[index % 65536] = 1'b1;
        end
      end

      // writes must be the oldest planes still due, in order
      write_0 = dut.u_plane_ram_0.enable & dut.u_plane_ram_0.write;
      write_1 = dut.u_plane_ram_1.enable & dut.u_plane_ram_1.write;
      check(!(coef_read && (write_0 || write_1)), "no write in a read cycle");
      while ((expect_head < expect_tail) && expect_drop[expect_head % 65536] && (write_0 || write_1)) begin
        expect_head = expect_head + 1;
        drops = drops + 1;
      end
      first_open = expect_head;
      second_open = expect_head + 1;
      while ((second_open < expect_tail) && expect_drop[second_open % 65536]) begin
        second_open = second_open + 1;
      end
      matched_0 = 1'b0;
      matched_1 = 1'b0;
      written_lasts = 0;
      if (write_0 || write_1) begin
        check(first_open < expect_tail, "write with no plane due");
        for (index = first_open; index <= second_open; index = index + 1) begin
          if ((index < expect_tail) && !expect_drop[index % 65536] && ((index == first_open) || (write_0 && write_1))) begin
            if (!expect_sram[index % 65536] && write_0 && !matched_0) begin
              matched_0 = 1'b1;
              check(dut.u_plane_ram_0.address == expect_row[index % 65536], "row of a write to SRAM 0");
              check(dut.u_plane_ram_0.write_data == expect_data[index % 65536], "data of a write to SRAM 0");
              model_ram_0[expect_row[index % 65536]] = expect_data[index % 65536];
              model_known_0[expect_row[index % 65536]] = 1'b1;
              written_lasts = written_lasts + expect_last[index % 65536];
            end else if (expect_sram[index % 65536] && write_1 && !matched_1) begin
              matched_1 = 1'b1;
              check(dut.u_plane_ram_1.address == expect_row[index % 65536], "row of a write to SRAM 1");
              check(dut.u_plane_ram_1.write_data == expect_data[index % 65536], "data of a write to SRAM 1");
              model_ram_1[expect_row[index % 65536]] = expect_data[index % 65536];
              model_known_1[expect_row[index % 65536]] = 1'b1;
              written_lasts = written_lasts + expect_last[index % 65536];
            end
          end
        end
        check((matched_0 == write_0) && (matched_1 == write_1), "writes are the oldest planes in order");
        writes = writes + (write_0 ? 1 : 0) + (write_1 ? 1 : 0);
        expect_head = (write_0 && write_1) ? second_open + 1 : first_open + 1;
      end
      check(written_lasts < 2, "at most one triangle ends in a cycle");
      check(triangle_written == (written_lasts == 1), "triangle_written marks a written last plane");
    end

    read_pending = coef_read;
    if (coef_read) begin
      read_expect_0 = model_ram_0[coef_row];
      read_expect_1 = model_ram_1[coef_row];
      read_known_0 = model_known_0[coef_row];
      read_known_1 = model_known_1[coef_row];
    end

    // stimulus for the next cycle
    if (review_mode) begin
      coef_read <= ((cycle + review_offset) % 32) < 8;
      coef_row <= 8'($urandom);
      if (!plane_valid || plane_ready) begin
        plane_valid <= ((cycle + review_phase) % 2) == 0;
        next_plane();
      end
    end else begin
      coef_read <= ($urandom % 100) < read_percent;
      coef_row <= 8'($urandom);
      if (!plane_valid || plane_ready) begin
        plane_valid <= ($urandom % 100) < plane_percent;
        next_plane();
      end
      if (abort_left > 0) begin
        abort_left = abort_left - 1;
        if (abort_left == 0) begin
          abort_pages <= 8'd0;
        end
      end else if (($urandom % 1000) < abort_percent) begin
        abort_pages <= 8'd1 << ($urandom % 8);
        abort_left = 10;
      end
    end
  end

  task automatic run(input integer cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    plane_percent = 0;
    read_percent = 0;
    abort_percent = 0;
    review_mode = 1'b0;
    run(12);
    while ((expect_head < expect_tail) && expect_drop[expect_head % 65536]) begin
      expect_head = expect_head + 1;
    end
    check(expect_head == expect_tail, "queue drains when the SRAMs are free");
    check(dut.queue_count == 3'd0, "queue empty after draining");
  endtask

  integer offset;
  integer phase;
  integer step;
  integer seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (step = 0; step < 256; step = step + 1) begin
      model_known_0[step] = 1'b0;
      model_known_1[step] = 1'b0;
    end
    run(3);
    core_reset <= 1'b0;

    // zero the SRAMs so that reads compare against known rows
    plane_percent = 0;
    read_percent = 0;
    run(2);
    for (step = 0; step < 512; step = step + 1) begin
      @(negedge clk);
      plane_valid = 1'b1;
      plane_row = step[8:1];
      plane_sram = step[0];
      plane_last = 1'b0;
      plane_data = 128'd0;
    end
    @(negedge clk);
    plane_valid = 1'b0;
    drain();

    // four-quad triangles at K = 16: eight read cycles in 32 and a plane every two cycles
    stream_components = 16;
    for (offset = 0; offset < 32; offset = offset + 1) begin
      for (phase = 0; phase < 2; phase = phase + 1) begin
        review_offset = offset;
        review_phase = phase;
        review_mode = 1'b1;
        count_stalls = 1'b0;
        run(64);
        count_stalls = 1'b1;
        run(32 * 12);
      end
    end
    check(stalls == 0, $sformatf("no setup stall on the K = 16 pattern (%0d stalls)", stalls));
    count_stalls = 1'b0;
    drain();

    // random traffic at several K, with aborts
    for (step = 1; step <= 16; step = step + 1) begin
      stream_components = step;
      plane_percent = 30 + ($urandom % 70);
      read_percent = $urandom % 60;
      abort_percent = 10;
      run(2000);
      drain();
    end

    // K changing from triangle to triangle
    mixed_components = 1'b1;
    plane_percent = 100;
    read_percent = 10;
    abort_percent = 0;
    run(2000);
    drain();
    mixed_components = 1'b0;

    // reset with planes queued, which must never be written
    stream_components = 3;
    plane_percent = 100;
    read_percent = 100;
    run(10);
    check(dut.queue_count == 3'd4, "queue full under reads");
    plane_percent = 0;
    core_reset <= 1'b1;
    run(2);
    check(dut.queue_count == 3'd0, "queue empty in reset");
    core_reset <= 1'b0;
    expect_head = expect_tail;
    plane_percent = 60;
    read_percent = 30;
    run(1000);
    drain();

    check(writes > 20000, $sformatf("enough writes seen (%0d)", writes));
    check(drops > 10, $sformatf("drops seen (%0d)", drops));
    $display("%0d writes, %0d drops", writes, drops);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "coef_store_tb failed");
    end
    $finish;
  end

endmodule
