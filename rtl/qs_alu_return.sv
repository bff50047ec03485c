module qs_alu_return #(
  parameter int ENTRIES = 9
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                port_enable,
  input  logic                scan_en,

  input  logic                alu_res_valid,
  input  logic [511:0]        alu_res_data,
  input  logic [19:0]         alu_res_ctrl,

  input  logic [ENTRIES-1:0][9:0] entry_phys,
  input  logic [ENTRIES-1:0][3:0] entry_mask,
  input  logic [ENTRIES-1:0]  entry_has_dest,

  output logic                res_valid,
  output logic [4:0]          res_tag,
  output logic [511:0]        res_data,
  output logic                coord_valid,

  output logic                aw_valid,
  output logic                aw_from_head,
  output logic [1:0]          aw_bank,
  output logic [7:0]          aw_row,
  output logic [3:0]          aw_mask,
  output logic [511:0]        aw_data,
  input  logic                aw_grant,
  input  logic                aw_head_grant,

  output logic                arrive_valid,
  output logic [3:0]          arrive_entry,
  output logic                free_a_valid,
  output logic [3:0]          free_a_entry,
  output logic                free_b_valid,
  output logic [3:0]          free_b_entry,
  output logic [2:0]          buffer_count
);

  localparam int DEPTH = 6;

  logic                     valid_q;
  logic                     coord_q;

  logic [15:0][9:0]         phys_wide;
  logic [15:0][3:0]         mask_wide;
  logic [9:0]               res_phys;
  logic [3:0]               res_mask;
  logic                     plain;
  logic                     needs_write;
  logic                     discard;

  logic [DEPTH-1:0][511:0]  buf_data;
  logic [DEPTH-1:0][9:0]    buf_phys;
  logic [DEPTH-1:0][3:0]    buf_mask;
  logic [DEPTH-1:0][3:0]    buf_entry;
  logic [DEPTH-1:0]         wr_ptr;
  logic [DEPTH-1:0]         rd_ptr;
  logic [2:0]               count;
  logic                     empty;
  logic [511:0]             head_data;
  logic [9:0]               head_phys;
  logic [3:0]               head_mask;
  logic [3:0]               head_entry;
  logic                     pop;
  logic [DEPTH-1:0]         rd_next;
  logic                     refill;
  logic [9:0]               next_phys;
  logic [3:0]               next_mask;
  logic [3:0]               next_entry;
  logic                     direct;
  logic                     push;

  // result register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= alu_res_valid & port_enable;
    end
  end

  always_ff @(posedge clk) begin
    res_tag <= alu_res_ctrl[19:15];
    coord_q <= alu_res_ctrl[14];
  end

  qs_gated_register #(
    .WIDTH (512)
  ) u_result (
    .clk         (clk),
    .enable      (alu_res_valid),
    .test_enable (scan_en),
    .d           (alu_res_data),
    .q           (res_data)
  );

  // the entry lookup is made from the pins, so the bank request starts from registers; an entry's fields
  // stay unchanged while its result is owed
  always_comb begin
    phys_wide = '0;
    mask_wide = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      phys_wide[e] = entry_phys[e];
      mask_wide[e] = entry_mask[e] & {4{entry_has_dest[e]}};
    end
  end

  always_ff @(posedge clk) begin
    res_phys <= phys_wide[alu_res_ctrl[18:15]];
    res_mask <= mask_wide[alu_res_ctrl[18:15]];
  end

  assign res_valid = valid_q & ~coord_q;
  assign coord_valid = valid_q & coord_q;
  assign plain = res_valid;
  assign needs_write = plain & (|res_mask);
  assign discard = plain & ~(|res_mask);

  // write buffer head
  assign empty = count == 3'd0;
  assign buffer_count = count;

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({512{rd_ptr[i]}} & buf_data[i]);
    end
  end

  // head fields in their own register, so the bank request does not wait for the data pointer
  assign rd_next = pop ? {rd_ptr[DEPTH-2:0], rd_ptr[DEPTH-1]} : rd_ptr;

  // an empty buffer, or one emptied by this pop, takes the result fields whether or not it is pushed
  assign refill = empty | ((count == 3'd1) & pop);

  always_comb begin
    next_phys = {10{refill}} & res_phys;
    next_mask = {4{refill}} & res_mask;
    next_entry = {4{refill}} & res_tag[3:0];
    for (int i = 0; i < DEPTH; i++) begin
      next_phys = next_phys | ({10{~refill & rd_next[i]}} & buf_phys[i]);
      next_mask = next_mask | ({4{~refill & rd_next[i]}} & buf_mask[i]);
      next_entry = next_entry | ({4{~refill & rd_next[i]}} & buf_entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    head_phys <= next_phys;
    head_mask <= next_mask;
    head_entry <= next_entry;
  end

  // alu write, buffer head first
  assign aw_valid = ~empty | needs_write;
  assign aw_from_head = ~empty;
  assign aw_bank = empty ? res_phys[1:0] : head_phys[1:0];
  assign aw_row = empty ? res_phys[9:2] : head_phys[9:2];
  assign aw_mask = empty ? res_mask : head_mask;
  assign aw_data = empty ? res_data : head_data;

  assign pop = aw_head_grant;
  assign direct = empty & needs_write & aw_grant;
  assign push = needs_write & ~direct;

  // entry events
  assign arrive_valid = push;
  assign arrive_entry = res_tag[3:0];
  assign free_a_valid = direct | discard;
  assign free_a_entry = res_tag[3:0];
  assign free_b_valid = pop;
  assign free_b_entry = head_entry;

  // buffer pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_ptr <= 6'd1;
      rd_ptr <= 6'd1;
      count <= 3'd0;
    end else begin
      if (push) begin
        wr_ptr <= {wr_ptr[DEPTH-2:0], wr_ptr[DEPTH-1]};
      end
      rd_ptr <= rd_next;
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // the slot at the write pointer is free, so every result to be written fills it; push only moves the pointer
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    for (genvar c = 0; c < 4; c++) begin : g_component
      qs_gated_register u_data (
        .clk         (clk),
        .enable      (needs_write & wr_ptr[i] & res_mask[c]),
        .test_enable (scan_en),
        .d           (res_data[128*c +: 128]),
        .q           (buf_data[i][128*c +: 128])
      );
    end

    always_ff @(posedge clk) begin
      if (needs_write & wr_ptr[i]) begin
        buf_phys[i] <= res_phys;
        buf_mask[i] <= res_mask;
        buf_entry[i] <= res_tag[3:0];
      end
    end
  end

endmodule
