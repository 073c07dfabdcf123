`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int EXTRA = 128;
  localparam int MAX_LENGTH = 2048;

  reg         clk = 1'b0;
  reg         aclk = 1'b0;
  reg  [11:0] scan_in = 12'b0;
  wire [11:0] scan_out;

  kratie_ni dut (
    .clk               (clk),
    .aclk              (aclk),
    .rst_n             (1'b1),
    .aresetn           (1'b1),
    .tile_id           (6'd5),
    .ring_cw_in_valid  (1'b0),
    .ring_cw_in_flit   (352'b0),
    .ring_ccw_in_valid (1'b0),
    .ring_ccw_in_flit  (352'b0),
    .slc_req_ready     (1'b0),
    .slc_rsp_ready     (1'b0),
    .slc_inj_valid     (1'b0),
    .slc_inj_flit      (352'b0),
    .slc_trk_release   (1'b0),
    .s_axi_awvalid     (1'b0),
    .s_axi_awaddr      (12'b0),
    .s_axi_wvalid      (1'b0),
    .s_axi_wdata       (32'b0),
    .s_axi_wstrb       (4'b0),
    .s_axi_bready      (1'b0),
    .s_axi_arvalid     (1'b0),
    .s_axi_araddr      (12'b0),
    .s_axi_rready      (1'b0),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  int length [CHAINS];
  int inverted [CHAINS];
  string clock [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];
  bit seen [CHAINS][MAX_LENGTH + EXTRA];
  int failures = 0;

  // chain lengths and inversions traced from the layout
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int count;
    bit [63:0] name;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot read %s", path);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      count = $fscanf(file, "%d %d %d %s", chain, length[c], inverted[c], name);
      if (count != 4 || chain != c || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("FAIL line %0d of %s", c + 1, path);
        $finish;
      end
      clock[c] = $sformatf("%0s", name);
    end
    $fclose(file);
  endtask

  // pseudo-random bits, one sequence a chain
  task automatic fill_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      bit [31:0] state = 32'h1234_5678 ^ (c * 32'h9e37_79b9);
      for (int t = 0; t < MAX_LENGTH + EXTRA; t++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[c][t] = state[0];
      end
    end
  endtask

  // shifts the chains of one clock, with the other clock held low
  task automatic shift(input string name);
    int cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (clock[c] == name && length[c] + EXTRA > cycles) begin
        cycles = length[c] + EXTRA;
      end
    end
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (clock[c] == name) ? pattern[c][t] : 1'b0;
      end
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        if (clock[c] == name) begin
          seen[c][t] = scan_out[c];
        end
      end
      #1;
      if (name == "clk") clk = 1'b1;
      else aclk = 1'b1;
      #5;
      clk = 1'b0;
      aclk = 1'b0;
    end
  endtask

  // the shortest delay at which scan_out repeats scan_in, for the report of a failed chain
  function automatic string observed(int c);
    int last = length[c] + EXTRA;
    for (int delay = 1; delay < last - 16; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int t = delay; t < last && match; t++) begin
          match = (seen[c][t] == (pattern[c][t - delay] ^ flip[0]));
        end
        if (match && flip == 1) return $sformatf("scan_out follows scan_in %0d cycles later, inverted", delay);
        if (match) return $sformatf("scan_out follows scan_in %0d cycles later", delay);
      end
    end
    return "scan_out does not follow scan_in at any delay";
  endfunction

  task automatic judge(int c);
    int errors = 0;
    for (int t = length[c]; t < length[c] + EXTRA; t++) begin
      if (seen[c][t] !== (pattern[c][t - length[c]] ^ inverted[c][0])) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("chain %0d: %0d flops on %s pass %0d bits", c, length[c], clock[c], EXTRA);
    end else begin
      $display("FAIL chain %0d: %0d of %0d bits wrong for %0d flops on %s; %s", c, errors, EXTRA, length[c],
               clock[c], observed(c));
      failures++;
    end
  endtask

  initial begin
    read_chains();
    fill_patterns();
    #20;
    shift("clk");
    shift("aclk");
    for (int c = 0; c < CHAINS; c++) begin
      judge(c);
    end
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end

  initial begin
    #1ms;
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
