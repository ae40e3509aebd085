// =============================================================================
// model_compare_tb.sv
// Wide index macro model against two 256x128 models
// =============================================================================

`timescale 1ns/1ps

module model_compare_tb;

  // ===========================================================================
  // Run length and mix
  // ===========================================================================

  // Shares are per mille of all cycles. A quarter of the addresses come from
  // a set of eight, so that words are also rewritten and read back at once.
  localparam int CYCLES          = 200000;
  localparam int WRITE_PER_MILLE = 400;
  localparam int READ_PER_MILLE  = 350;
  localparam int HOT_PER_MILLE   = 250;
  localparam int X_PER_MILLE     = 50;
  localparam int LEAST_WRITES    = 100;
  localparam int REPORTED        = 10;

  // ===========================================================================
  // Models
  // ===========================================================================

  logic         clk = 0;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [255:0] write_data;
  logic [255:0] wide_read_data;
  logic [127:0] low_read_data;
  logic [127:0] high_read_data;

  always #1 clk = ~clk;

  fakeram7_256x256 u_wide (
    .rd_out  (wide_read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  fakeram_256x128 u_low (
    .rd_out  (low_read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[127:0]),
    .clk     (clk),
    .ce_in   (enable)
  );

  fakeram_256x128 u_high (
    .rd_out  (high_read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[255:128]),
    .clk     (clk),
    .ce_in   (enable)
  );

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int unsigned writes_at [0:255];
  int unsigned hot_address [0:7];
  int unsigned writes;
  int unsigned reads;
  int unsigned idles;
  int unsigned known_reads;
  int unsigned mismatches;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++)
      word[32*part +: 32] = $urandom;
    return word;
  endfunction

  // Some bits of the word unknown, so that stored X is compared as well
  function automatic logic [255:0] with_unknown_bits(logic [255:0] word);
    logic [255:0] mask;
    mask = random_word() & random_word() & random_word();
    for (int bit_index = 0; bit_index < 256; bit_index++)
      if (mask[bit_index])
        word[bit_index] = 1'bx;
    return word;
  endfunction

  function automatic logic [7:0] next_address();
    if ($urandom_range(999) < HOT_PER_MILLE)
      return 8'(hot_address[$urandom_range(7)]);
    return 8'($urandom_range(255));
  endfunction

  // Idle cycles drive the other pins with anything, unknown values included.
  task automatic drive_cycle();
    int unsigned draw;
    draw = $urandom_range(999);
    if (draw < WRITE_PER_MILLE) begin
      enable     = 1'b1;
      write      = 1'b1;
      address    = next_address();
      write_data = random_word();
      if ($urandom_range(999) < X_PER_MILLE)
        write_data = with_unknown_bits(write_data);
      writes++;
      writes_at[address]++;
    end else if (draw < WRITE_PER_MILLE + READ_PER_MILLE) begin
      enable     = 1'b1;
      write      = 1'b0;
      address    = next_address();
      write_data = random_word();
      reads++;
    end else begin
      enable     = 1'b0;
      write      = $urandom_range(1) ? 1'bx : 1'($urandom_range(1));
      address    = $urandom_range(1) ? 8'bx : 8'($urandom_range(255));
      write_data = $urandom_range(1) ? {256{1'bx}} : random_word();
      idles++;
    end
  endtask

  // ===========================================================================
  // Run and comparison
  // ===========================================================================

  logic [255:0] expected;

  initial begin
    for (int index = 0; index < 8; index++)
      hot_address[index] = $urandom_range(255);
    enable     = 1'b0;
    write      = 1'b0;
    address    = '0;
    write_data = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      drive_cycle();
      @(posedge clk);
      #0.5;
      expected = {high_read_data, low_read_data};
      if (!$isunknown(expected))
        known_reads++;
      if (wide_read_data !== expected) begin
        mismatches++;
        if (mismatches <= REPORTED)
          $display("MISMATCH cycle %0d address %h enable %b write %b\n  model     %h\n  reference %h",
                   cycle, address, enable, write, wide_read_data, expected);
      end
    end

    begin
      int unsigned fewest;
      fewest = writes_at[0];
      for (int index = 1; index < 256; index++)
        if (writes_at[index] < fewest)
          fewest = writes_at[index];

      $display("cycles %0d: writes %0d, reads %0d, idle %0d, reads with known data %0d, fewest writes of a word %0d",
               CYCLES, writes, reads, idles, known_reads, fewest);
      if (mismatches != 0)
        $error("MODEL COMPARISON FAIL: %0d mismatches in %0d cycles", mismatches, CYCLES);
      else if (fewest < LEAST_WRITES || known_reads < CYCLES / 10)
        $error("MODEL COMPARISON FAIL: the run wrote a word only %0d times or read known data only %0d times",
               fewest, known_reads);
      else
        $display("MODEL COMPARISON PASS: %0d cycles, 0 mismatches", CYCLES);
    end
    $finish;
  end

endmodule
