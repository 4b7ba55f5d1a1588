// Fill unit fuzz harness

`timescale 1ns/1ps

module fill_fuzz_tb #(
  parameter int SLOTS = 16
);

  localparam int LANES = 8;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                accept = 1'b1;
  logic [7:0]          ret_valid;
  logic [511:0]        ret_uop;
  logic [383:0]        ret_pc;
  logic [383:0]        ret_alt_pc;
  logic [23:0]         ret_kind;
  logic [7:0]          ret_taken;
  logic [7:0]          ret_eoi;
  logic                enable;
  logic                build;
  logic                flush;
  logic                purge;
  logic                start_load;
  logic [47:0]         start_pc;
  logic                line_valid;
  logic [47:0]         line_pc;
  logic [SLOTS*64-1:0] line_uop;
  logic [255:0]        line_meta;
  logic                line_done;

  lb_fill #(
    .SLOTS(SLOTS)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .ret_valid  (ret_valid),
    .ret_uop    (ret_uop),
    .ret_pc     (ret_pc),
    .ret_alt_pc (ret_alt_pc),
    .ret_kind   (ret_kind),
    .ret_taken  (ret_taken),
    .ret_eoi    (ret_eoi),
    .accept     (accept),
    .enable     (enable),
    .build      (build),
    .flush      (flush),
    .purge      (purge),
    .start_load (start_load),
    .start_pc   (start_pc),
    .line_valid (line_valid),
    .line_pc    (line_pc),
    .line_uop   (line_uop),
    .line_meta  (line_meta),
    .line_done  (line_done)
  );

  always #1 clk = ~clk;

  // Stream file and results
  int stream_file;
  int out_file;
  string stream_path;
  string out_path;

  // Line write model
  // A write may begin only while hold is low, and the purge window must find
  // no write under way, as the storage finishes a begun write before the walk.
  logic           hold;
  logic           writing;
  int             write_end;
  int             write_count;
  int             delays [$];
  logic [47:0]    write_pc;
  logic [SLOTS*64-1:0] write_uop;
  logic [255:0]   write_meta;
  int             errors;

  // Compare the presented line with the one whose write began
  // Slots past the length and the words of absent branches are don't care.
  function automatic logic same_line();
    logic same;
    same = (line_pc == write_pc) && (line_meta[255:192] == write_meta[255:192]);
    for (int bank = 0; bank < 3; bank++) begin
      if (write_meta[64*bank + 58]) begin
        same &= line_meta[64*bank +: 64] == write_meta[64*bank +: 64];
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot <= int'(write_meta[254:251])) begin
        same &= line_uop[64*slot +: 64] == write_uop[64*slot +: 64];
      end
    end
    return same;
  endfunction

  task automatic write_step(input int cycle);
    line_done = 1'b0;

    // Abandon the write at a core reset, which resets the storage as well
    if (rst) begin
      writing = 1'b0;
      return;
    end
    if (writing) begin
      if (!same_line()) begin
        $fdisplay(out_file, "ERROR %0d presented line changed during its write", cycle);
        errors++;
      end
      if (!line_valid) begin
        $fdisplay(out_file, "ERROR %0d line_valid fell during a write", cycle);
        errors++;
      end
      if (cycle == write_end) begin
        line_done = 1'b1;
        writing = 1'b0;
      end
    end else if (line_valid && !hold && !purge) begin
      writing = 1'b1;
      write_pc = line_pc;
      write_uop = line_uop;
      write_meta = line_meta;
      write_end = cycle + (write_count < delays.size() ? delays[write_count] : 1);
      write_count++;
      $fwrite(out_file, "L %0d %h %h %h %h %h", cycle, line_pc,
              line_meta[63:0], line_meta[127:64], line_meta[191:128], line_meta[255:192]);
      for (int slot = 0; slot < SLOTS; slot++) begin
        $fwrite(out_file, " %h", line_uop[64*slot +: 64]);
      end
      $fwrite(out_file, "\n");
    end
    if (purge && writing) begin
      $fdisplay(out_file, "ERROR %0d write under way while purge is high", cycle);
      errors++;
    end
  endtask

  // Read one cycle of inputs
  // The core reset and accept flags belong to the group of the same record.
  function automatic int read_cycle();
    int lanes, flag_flush, flag_load, flag_build, flag_enable, flag_purge, flag_hold;
    int flag_reset, flag_accept;
    longint unsigned pc, alt_pc, value;
    int kind, eoi, taken;
    if ($fscanf(stream_file, "C %d %d %d %h %d %d %d %d %d %d\n", lanes, flag_flush, flag_load, pc,
                flag_build, flag_enable, flag_purge, flag_hold, flag_reset, flag_accept) != 10) begin
      return 0;
    end
    rst = flag_reset[0];
    accept = flag_accept[0];
    flush = flag_flush[0];
    start_load = flag_load[0];
    start_pc = pc[47:0];
    build = flag_build[0];
    enable = flag_enable[0];
    purge = flag_purge[0];
    hold = flag_hold[0];
    ret_valid = '0;
    for (int lane = 0; lane < lanes; lane++) begin
      void'($fscanf(stream_file, "%h %d %d %d %h %h\n", pc, kind, eoi, taken, alt_pc, value));
      ret_valid[lane] = 1'b1;
      ret_pc[48*lane +: 48] = pc[47:0];
      ret_kind[3*lane +: 3] = kind[2:0];
      ret_eoi[lane] = eoi[0];
      ret_taken[lane] = taken[0];
      ret_alt_pc[48*lane +: 48] = alt_pc[47:0];
      ret_uop[64*lane +: 64] = value;
    end
    return 1;
  endfunction

  initial begin
    int cycle;
    int count;
    int delay;

    // Open the files
    if (!$value$plusargs("stream=%s", stream_path)) begin
      $display("ERROR no +stream file given");
      $finish;
    end
    stream_file = $fopen(stream_path, "r");
    if (stream_file == 0) begin
      $display("ERROR cannot open %s", stream_path);
      $finish;
    end
    out_path = {stream_path, ".out"};
    out_file = $fopen(out_path, "w");

    // Read the write delays
    void'($fscanf(stream_file, "W %d", count));
    for (int index = 0; index < count; index++) begin
      void'($fscanf(stream_file, " %d", delay));
      delays.push_back(delay);
    end
    void'($fscanf(stream_file, "\n"));

    // Reset
    ret_valid = '0;
    ret_uop = '0;
    ret_pc = '0;
    ret_alt_pc = '0;
    ret_kind = '0;
    ret_taken = '0;
    ret_eoi = '0;
    enable = 1'b1;
    build = 1'b1;
    flush = 1'b0;
    purge = 1'b0;
    start_load = 1'b0;
    start_pc = '0;
    hold = 1'b0;
    line_done = 1'b0;
    writing = 1'b0;
    write_count = 0;
    errors = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Drive the stream, one cycle per record
    cycle = 0;
    while (read_cycle()) begin
      write_step(cycle);
      $fdisplay(out_file, "V %0d %0d", cycle, line_valid);
      @(negedge clk);
      cycle++;
    end

    // Let the finished lines drain
    rst = 1'b0;
    accept = 1'b1;
    ret_valid = '0;
    flush = 1'b0;
    start_load = 1'b0;
    purge = 1'b0;
    hold = 1'b0;
    repeat (80) begin
      write_step(cycle);
      $fdisplay(out_file, "V %0d %0d", cycle, line_valid);
      @(negedge clk);
      cycle++;
    end
    $fdisplay(out_file, "END %0d %0d", cycle, errors);
    $fclose(out_file);
    $finish;
  end

endmodule
