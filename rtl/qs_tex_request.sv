module qs_tex_request (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                port_enable,
  input  logic                port_reset_n,
  input  logic                scan_en,

  output logic                tex_req_valid,
  input  logic                tex_req_ready,
  output logic [511:0]        tex_req_data,
  output logic [4:0]          tex_req_tag,

  input  logic                lane_valid,
  input  logic [4:0]          lane_tag,
  input  logic [511:0]        lane_data,
  input  logic                disp_valid,
  input  logic [4:0]          disp_tag,
  input  logic [511:0]        disp_data,
  input  logic                coord_valid,
  input  logic [4:0]          coord_tag,
  input  logic [511:0]        coord_data,

  input  logic                reserve_lane,
  input  logic                reserve_alu,
  output logic                room_any,
  output logic                room_two
);

  logic [511:0]       port_data;
  logic [4:0]         port_tag;
  logic [511:0]       next_data;
  logic [4:0]         next_tag;
  logic               tag_take;
  logic               tag_load;
  logic               valid_port;
  logic               valid_hold;
  logic               valid_pop;

  logic [1:0][511:0]  entry_data;
  logic [1:0][4:0]    entry_tag;
  logic [1:0]         entry_write;
  logic [1:0]         entry_take_a;
  logic               write_pointer;
  logic               write_next;
  logic               read_pointer;
  logic               read_pop;
  logic               read_advance;
  logic [511:0]       waiting_data;
  logic [4:0]         waiting_tag;

  logic               a_valid;
  logic [4:0]         a_tag;
  logic [511:0]       a_data;
  logic [4:0]         first_tag;
  logic [511:0]       first_data;
  logic               any_write;
  logic               load_first;
  logic               take_waiting;
  logic               take_first;
  logic               take_next;
  logic               store_a;
  logic               store_b;
  logic               store_any;
  logic               store_two;
  logic [1:0]         writes;
  logic [1:0]         count;
  logic [1:0]         count_base;
  logic [1:0]         count_in;
  logic               pending;
  logic               waiting;
  logic               popping;
  logic               popped;
  logic [1:0]         used;
  logic [1:0]         used_base;
  logic [1:0]         used_lane;
  logic [1:0]         used_next;

  // tex_req_valid has a register and gate of its own beside the pin. The register holds the queue's valid and the
  // registered reset, so that only rst_n itself reaches the pin through the gate; a gate shared with the pop
  // logic was placed with the queue control, 120 um from the pin.
  assign tex_req_valid = valid_port & port_reset_n;
  assign tex_req_data = port_data;
  assign tex_req_tag = port_tag;

  // write port a carries lane 3 or a dependent sample, never both
  assign a_valid = lane_valid | disp_valid;
  assign a_tag = lane_valid ? lane_tag : disp_tag;
  assign a_data = lane_valid ? lane_data : disp_data;
  assign first_tag = a_valid ? a_tag : coord_tag;
  assign first_data = a_valid ? a_data : coord_data;
  assign any_write = a_valid | coord_valid;
  assign writes = {1'b0, a_valid} + {1'b0, coord_valid};

  // The count takes the pop one edge later, from popped, so that tex_req_ready reaches only the output register,
  // the read pointer, valid_port and popped. Writes never need the place being popped, because the places in use
  // also count it until the cycle after the pop.
  assign count = count_base - {1'b0, popped};
  assign count_in = count + writes;
  assign pending = count != 2'd0;
  assign waiting = count[1];
  assign popping = pending & port_enable;

  // valid for both outcomes of tex_req_ready, which selects last
  assign valid_hold = count_in != 2'd0;
  assign valid_pop = count_in[1] | (count_in[0] & ~popping);

  // places in use or reserved; alu_opd_ready decides the reservation of a coordinate bundle
  assign used = used_base - {1'b0, popped};
  assign used_lane = used + {1'b0, reserve_lane};
  assign used_next = used_lane + {1'b0, reserve_alu};

  // valid_port, popped and the read pointer, with tex_req_ready selecting last
  // Flat synthesis mapped valid_port's select five cells before its data input, which left the path from the pin
  // 174 ps short after the tree's repair (R20).
  qs_select_register #(
    .WIDTH (3)
  ) u_state (
    .clk    (clk),
    .select (tex_req_ready),
    .d_one  ({valid_pop & reset_n & port_reset_n, popping & reset_n, read_pop & reset_n}),
    .d_zero ({valid_hold & reset_n & port_reset_n, 1'b0, read_pointer & reset_n}),
    .q      ({valid_port, popped, read_pointer})
  );

  // bookkeeping as if nothing were popped
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_base <= 2'd0;
      used_base <= 2'd0;
    end else begin
      count_base <= count_in;
      used_base <= used_next;
    end
  end

  assign room_any = used != 2'd3;
  assign room_two = ~used[1];

  // writes into the entries
  // The first write into an empty queue goes to the output register alone. Every other write takes an entry,
  // port a's ahead of port b's, even when the request ahead of it leaves at the same edge.
  assign store_a = a_valid & pending;
  assign store_b = coord_valid & (pending | a_valid);
  assign store_any = store_a | store_b;
  assign store_two = store_a & store_b;
  assign entry_write[0] = store_any & (~write_pointer | store_two);
  assign entry_write[1] = store_any & (write_pointer | store_two);
  assign entry_take_a[0] = store_a & ~write_pointer;
  assign entry_take_a[1] = store_a & write_pointer;
  assign write_next = write_pointer ^ store_a ^ store_b;

  // A pop moves the waiting request into the output register. A request written at the edge of the last pop goes
  // there straight from its write port, and the read pointer steps past the entry that it also took.
  assign read_advance = popping & (waiting | any_write);
  assign read_pop = read_pointer ^ read_advance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
    end else begin
      write_pointer <= write_next;
    end
  end

  // entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    qs_gated_register #(
      .WIDTH (512)
    ) u_data (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .d           (entry_take_a[i] ? a_data : coord_data),
      .q           (entry_data[i])
    );

    always_ff @(posedge clk) begin
      if (entry_write[i]) begin
        entry_tag[i] <= entry_take_a[i] ? a_tag : coord_tag;
      end
    end
  end

  assign waiting_data = read_pointer ? entry_data[1] : entry_data[0];
  assign waiting_tag = read_pointer ? entry_tag[1] : entry_tag[0];

  // output register
  // tex_req_ready selects last, between a transfer value and a hold value, each either next_data or the register's
  // own value. The register is a hierarchy of its own, because flat synthesis turned the hold into a load enable and
  // mapped the select up to five cells before the data input. It has no clock gate, since an enable from the pin
  // would have less time than the data input. A transfer takes next_data only when the queue pops or is empty,
  // because tex_req_ready can be high while port_enable is low and the pointers stay.
  // The hold value also takes next_data, not first_data, so that one 512-bit bus reaches the register at the west
  // pins, where two overflowed global routing (R18, R20). A load into an empty queue never meets a waiting entry
  // being taken, so next_data is then first_data.
  assign load_first = ~pending & any_write;
  assign take_waiting = waiting & popping;
  assign take_first = any_write & (popping | ~pending);
  assign take_next = take_waiting | take_first;
  assign next_data = take_waiting ? waiting_data : first_data;

  qs_select_load_register #(
    .WIDTH (512)
  ) u_port (
    .clk       (clk),
    .select    (tex_req_ready),
    .load_one  (take_next),
    .load_zero (load_first),
    .d         (next_data),
    .q         (port_data)
  );

  // the tag alone loads zero in reset
  assign next_tag = reset_n ? (take_waiting ? waiting_tag : first_tag) : 5'd0;
  assign tag_take = take_next | ~reset_n;
  assign tag_load = load_first | ~reset_n;

  qs_select_load_register #(
    .WIDTH (5)
  ) u_port_tag (
    .clk       (clk),
    .select    (tex_req_ready),
    .load_one  (tag_take),
    .load_zero (tag_load),
    .d         (next_tag),
    .q         (port_tag)
  );

  // the pointers against the count, which takes each pop one edge later, the hold value of the output register, and
  // no request presented unless the queue can pop
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((read_pointer != write_pointer) == (count == 2'd2)) else $error("tex_request: pointers off the count");
      assert ({1'b0, count} + {1'b0, writes} <= 3'd3) else $error("tex_request: write into a full queue");
      assert (!(load_first && take_waiting)) else $error("tex_request: empty-queue load with an entry taken");
    end
    if (tex_req_valid) begin
      assert (reset_n && port_enable) else $error("tex_request: request presented while the queue cannot pop");
    end
  end

endmodule
