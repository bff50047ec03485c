`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;
  localparam int CHECKED_BITS = 160;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire op_ready;
  wire alu_opd_valid;
  wire [1535:0] alu_opd_data;
  wire [31:0] alu_opd_ctrl;
  wire tex_req_valid;
  wire [511:0] tex_req_data;
  wire [4:0] tex_req_tag;

  quickstep_rf dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(1'b0),
    .op_ready(op_ready),
    .op_data(64'd0),
    .alu_opd_valid(alu_opd_valid),
    .alu_opd_ready(1'b0),
    .alu_opd_data(alu_opd_data),
    .alu_opd_ctrl(alu_opd_ctrl),
    .alu_res_valid(1'b0),
    .alu_res_data(512'd0),
    .alu_res_ctrl(20'd0),
    .tex_req_valid(tex_req_valid),
    .tex_req_ready(1'b0),
    .tex_req_data(tex_req_data),
    .tex_req_tag(tex_req_tag),
    .tex_ret_valid(1'b0),
    .tex_ret_data(512'd0),
    .tex_ret_tag(5'd0),
    .tex_ret_mask(4'd0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int polarity [CHAINS];
  int first_known [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];
  int errors = 0;
  int longest = 0;
  int edges = 0;
  int expected;
  int value_length;
  int value_polarity;
  int trace_faults = -1;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      value_length = 0;
      value_polarity = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", k), value_length));
      void'($value$plusargs($sformatf("polarity%0d=%%d", k), value_polarity));
      length[k] = value_length;
      polarity[k] = value_polarity;
      if (value_length < 1 || value_length > MAX_LENGTH || value_polarity < 0 || value_polarity > 1) begin
        $display("ERROR: no valid length or polarity for chain %0d", k);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
      first_known[k] = -1;
      for (int bit_index = 0; bit_index < MAX_LENGTH + CHECKED_BITS; bit_index++) begin
        pattern[k][bit_index] = 1'($urandom());
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][0];
    end
    void'($value$plusargs("trace_faults=%d", trace_faults));
    if (trace_faults < 0) begin
      $display("ERROR: no trace_faults argument");
      $display("SCAN FAIL");
      $finish;
    end
  end

  // scan_in changes at the falling edge; after edge e the last flop holds the bit applied before edge e + 1 - length
  always @(negedge clk) begin
    if (edges > 0) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) begin
          first_known[k] = edges;
        end
        if (edges >= length[k] && edges < length[k] + CHECKED_BITS) begin
          expected = int'(pattern[k][edges - length[k]]) ^ polarity[k];
          if (scan_out[k] !== 1'(expected)) begin
            errors++;
            if (errors <= 20) begin
              $display("ERROR chain %0d after %0d shifts: scan_out %b, expected %0d", k, edges, scan_out[k], expected);
            end
          end
        end
      end
      if (edges >= longest + CHECKED_BITS) begin
        for (int k = 0; k < CHAINS; k++) begin
          $display("chain %2d: length %4d, polarity %0d, output known after %4d shifts", k, length[k], polarity[k],
                   first_known[k]);
          if (first_known[k] != length[k]) begin
            errors++;
            $display("ERROR chain %0d: output known after %0d shifts, the chain has %0d flops", k, first_known[k],
                     length[k]);
          end
        end
        if (trace_faults > 0) begin
          errors += trace_faults;
          $display("ERROR: %0d faults in the chain trace of the netlist", trace_faults);
        end
        $display("%0d shifts at %.0f MHz, %0d bits checked per chain, %0d errors", edges, 1000.0 / PERIOD_NS,
                 CHECKED_BITS, errors);
        if (errors == 0) begin
          $display("SCAN PASS");
        end else begin
          $display("SCAN FAIL");
        end
        $finish;
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][edges];
    end
  end

  always @(posedge clk) begin
    edges++;
  end

endmodule
