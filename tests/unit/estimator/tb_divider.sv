// Divider unit testbench

module tb_divider;

  localparam int MAX_VECTORS = 8192;
  localparam int LATENCY = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [49:0] numer = '0;
  logic [31:0] denom = '0;
  logic        busy;
  logic [17:0] quotient;

  hs_divider dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .numer    (numer),
    .denom    (denom),
    .busy     (busy),
    .quotient (quotient)
  );

  always #3750ps clk = !clk;

  logic [81:0] vectors [0:MAX_VECTORS];
  int          count;
  int          log_file;

  initial begin
    string stim_dir;
    if (!$value$plusargs("stim=%s", stim_dir)) begin
      $fatal(1, "no +stim=DIR given");
    end
    $readmemh({stim_dir, "/divider.hex"}, vectors);
    count = int'(vectors[0][31:0]);
    log_file = $fopen({stim_dir, "/divider.log"}, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot write %s/divider.log", stim_dir);
    end
    $display("running %0d divisions", count);

    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 1; index <= count; index++) begin
      @(negedge clk);
      numer = vectors[index][81:32];
      denom = vectors[index][31:0];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      // Scramble the inputs to show that the divider holds its own copy
      numer = ~numer;
      denom = ~denom;
      repeat (LATENCY - 2) @(negedge clk);
      if (!busy) begin
        $error("divider idle before its last quotient bit");
      end
      @(negedge clk);
      if (busy) begin
        $error("divider still busy after %0d cycles", LATENCY);
      end
      $fdisplay(log_file, "Q %0d %05h", index, quotient);
    end
    $fdisplay(log_file, "END");
    $fclose(log_file);
    $finish;
  end

endmodule
