// Scan shift bench: drives every chain from a stimulus file and dumps scan_out each cycle
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_shift_sizes.svh"

  localparam realtime PERIOD = 10ns;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];

  `include "scan_shift_dut.svh"

  // One cycle: new scan_in after the falling edge, scan_out read just before the rising edge
  initial begin
    string stimulus_file;
    string dump_file;
    int dump;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("dump=%s", dump_file)) begin
      $fatal(1, "scan_shift_tb: give +stimulus=FILE and +dump=FILE");
    end
    $readmemb(stimulus_file, stimulus);
    dump = $fopen(dump_file, "w");
    if (dump == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", dump_file);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if ($isunknown(stimulus[cycle])) begin
        $fatal(1, "scan_shift_tb: stimulus row %0d is unknown", cycle);
      end
      #(PERIOD / 10) scan_in = stimulus[cycle];
      #(PERIOD * 3 / 10) $fdisplay(dump, "%b", scan_out);
      #(PERIOD / 10) shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
    end

    $fclose(dump);
    $display("SCAN SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
