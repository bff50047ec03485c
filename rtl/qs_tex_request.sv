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

  logic [2:0][511:0]  entry_data;
  logic [2:0][4:0]    entry_tag;
  logic [2:0]         entry_write;
  logic [2:0]         entry_take_a;
  logic [2:0]         write_select;
  logic [2:0]         write_next;
  // one copy of the read pointer for each group of request pins; copy 0 serves the tag pins too
  localparam int PIN_GROUPS = 16;
  localparam int GROUP_BITS = 512 / PIN_GROUPS;
  logic [PIN_GROUPS-1:0][2:0] read_copy;   // the read pointer, one-hot
  logic [PIN_GROUPS-1:0][2:0] read_copy_pop;
  logic               valid_port;
  logic               valid_hold;
  logic               valid_pop;
  logic               valid_next;

  logic               a_valid;
  logic [4:0]         a_tag;
  logic [511:0]       a_data;
  logic               any_write;
  logic               both_write;
  logic [1:0]         writes;
  logic [1:0]         count;
  logic [1:0]         count_base;
  logic [1:0]         count_in;
  logic               pending;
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

  // one and-or level from the entries to the pins
  // Each group of 32 request pins takes its selects from a read pointer copy of its own, so that no pointer flop
  // drives more than 37 multiplexers and each copy can sit beside its group of pins. The copies advance together
  // and equal one another, which the assertion below checks in every simulation.
  for (genvar g = 0; g < PIN_GROUPS; g++) begin : g_pin_group
    assign tex_req_data[g * GROUP_BITS +: GROUP_BITS] =
      ({GROUP_BITS{read_copy[g][0]}} & entry_data[0][g * GROUP_BITS +: GROUP_BITS]) |
      ({GROUP_BITS{read_copy[g][1]}} & entry_data[1][g * GROUP_BITS +: GROUP_BITS]) |
      ({GROUP_BITS{read_copy[g][2]}} & entry_data[2][g * GROUP_BITS +: GROUP_BITS]);
  end
  assign tex_req_tag = ({5{read_copy[0][0]}} & entry_tag[0]) | ({5{read_copy[0][1]}} & entry_tag[1]) |
                       ({5{read_copy[0][2]}} & entry_tag[2]);

  // write port a carries lane 3 or a dependent sample, never both
  assign a_valid = lane_valid | disp_valid;
  assign a_tag = lane_valid ? lane_tag : disp_tag;
  assign a_data = lane_valid ? lane_data : disp_data;

  // port a writes at the write pointer, port b at the entry after any write of port a
  assign any_write = a_valid | coord_valid;
  assign both_write = a_valid & coord_valid;
  assign writes = {1'b0, a_valid} + {1'b0, coord_valid};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      entry_take_a[i] = a_valid & write_select[i];
      entry_write[i] = (any_write & write_select[i]) | (both_write & write_select[(i + 2) % 3]);
      write_next[i] = both_write ? write_select[(i + 1) % 3] : (any_write ? write_select[(i + 2) % 3] : write_select[i]);
    end
  end

  // The count takes the pop one edge later, from popped, so that tex_req_ready reaches only the read pointer
  // copies, valid_port and popped. Writes never need the entry being popped, because the places in use also count it
  // until the cycle after the pop.
  assign count = count_base - {1'b0, popped};
  assign count_in = count + writes;
  assign pending = count != 2'd0;
  assign popping = pending & port_enable;

  // valid for both outcomes of tex_req_ready, which selects last
  assign valid_hold = count_in != 2'd0;
  assign valid_pop = count_in[1] | (count_in[0] & ~popping);
  assign valid_next = tex_req_ready ? valid_pop : valid_hold;

  // places in use or reserved; alu_opd_ready decides the reservation of a coordinate bundle
  assign used = used_base - {1'b0, popped};
  assign used_lane = used + {1'b0, reserve_lane};
  assign used_next = used_lane + {1'b0, reserve_alu};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      popped <= 1'b0;
    end else begin
      popped <= tex_req_ready & popping;
    end
  end

  // Each copy advances from its own value, so that synthesis keeps it as a register of its own.
  for (genvar g = 0; g < PIN_GROUPS; g++) begin : g_read_copy
    assign read_copy_pop[g] = popping ? {read_copy[g][1:0], read_copy[g][2]} : read_copy[g];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_copy[g] <= 3'b001;
      end else begin
        read_copy[g] <= tex_req_ready ? read_copy_pop[g] : read_copy[g];
      end
    end
  end

  // every copy equals copy 0
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int g = 0; g < PIN_GROUPS; g++) begin
        assert (read_copy[g] == read_copy[0]) else $error("tex_request: read pointer copy %0d differs", g);
      end
    end
  end

  always_ff @(posedge clk) begin
    valid_port <= valid_next & reset_n & port_reset_n;
  end

  // bookkeeping as if nothing were popped
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= 3'b001;
      count_base <= 2'd0;
      used_base <= 2'd0;
    end else begin
      write_select <= write_next;
      count_base <= count_in;
      used_base <= used_next;
    end
  end

  assign room_any = used != 2'd3;
  assign room_two = ~used[1];

  // entries
  // An entry is written only while free, so it holds still while presented. The tags are reset so that
  // tex_req_tag is known after reset.
  for (genvar i = 0; i < 3; i++) begin : g_entry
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
      if (!reset_n) begin
        entry_tag[i] <= 5'd0;
      end else if (entry_write[i]) begin
        entry_tag[i] <= entry_take_a[i] ? a_tag : coord_tag;
      end
    end
  end

endmodule
