module qs_scoreboard #(
  parameter int COLLECTORS = 2,
  parameter int ENTRIES = 9
) (
  input  logic                                clk,
  input  logic                                reset_n,

  input  logic                                dc_valid,
  input  logic                                dc_is_alu,
  input  logic                                dc_is_sample,
  input  logic                                dc_is_config,
  input  logic                                dc_coord,
  input  logic [4:0]                          dc_quad,
  input  logic [2:0][4:0]                     dc_src_idx,
  input  logic [2:0]                          dc_src_valid,
  input  logic [4:0]                          dc_dest,
  input  logic [9:0]                          dc_dest_phys,
  input  logic                                dc_has_dest,
  input  logic [3:0]                          dc_mask,
  input  logic                                take,

  output logic                                hold,
  output logic                                idle,
  output logic [2:0]                          wait_tag,
  output logic [2:0][4:0]                     wait_id,
  output logic [2:0][3:0]                     wait_mask,
  output logic [4:0]                          free_tag,
  output logic [3:0]                          free_entry,

  input  logic                                ret_valid,
  input  logic [4:0]                          ret_tag,
  input  logic [3:0]                          ret_mask,
  input  logic                                res_valid,
  input  logic [4:0]                          res_tag,
  input  logic                                arrive_valid,
  input  logic [3:0]                          arrive_entry,
  input  logic                                free_a_valid,
  input  logic [3:0]                          free_a_entry,
  input  logic                                free_b_valid,
  input  logic [3:0]                          free_b_entry,

  input  logic [COLLECTORS-1:0]               coll_busy,
  input  logic [COLLECTORS-1:0][4:0]          coll_quad,
  input  logic [COLLECTORS-1:0][2:0][4:0]     coll_src_idx,
  input  logic [COLLECTORS-1:0][2:0]          coll_needread,
  input  logic                                issue_valid,
  input  logic [4:0]                          issue_quad,
  input  logic [2:0][4:0]                     issue_src_idx,
  input  logic [2:0]                          issue_needread,

  output logic [31:0][9:0]                    tag_phys,
  output logic [31:0][3:0]                    tag_mask,
  output logic [31:0]                         tag_has_dest,
  output logic [ENTRIES-1:0][9:0]             entry_phys,
  output logic [ENTRIES-1:0][3:0]             entry_mask,
  output logic [ENTRIES-1:0]                  entry_has_dest,
  output logic [ENTRIES-1:0]                  entry_arrived
);

  // texture tags
  logic [31:0]            tag_busy;
  logic [31:0][3:0]       tag_remaining;
  logic [31:0][4:0]       tag_quad;
  logic [31:0][4:0]       tag_idx;

  // alu in-flight entries
  logic [ENTRIES-1:0]     entry_busy;
  logic [ENTRIES-1:0][4:0] entry_quad;
  logic [ENTRIES-1:0][4:0] entry_idx;

  logic [31:0]            tag_quad_eq;
  logic [ENTRIES-1:0]     entry_quad_eq;
  logic [31:0][3:0]       remaining_now;
  logic [2:0][31:0]       tag_match;
  logic [2:0][ENTRIES-1:0] entry_match;
  logic [31:0]            tag_dest_match;
  logic [ENTRIES-1:0]     entry_dest_match;
  logic [2:0][4:0]        tag_id;
  logic [2:0][3:0]        tag_wait;
  logic [2:0][3:0]        entry_id;
  logic [2:0][3:0]        entry_wait;
  logic [2:0]             raw_stall;
  logic [ENTRIES-1:0]     entry_unwritten;
  logic                   waw;
  logic                   war;
  logic [COLLECTORS-1:0]  war_coll;
  logic                   war_issue;
  logic                   no_tag;
  logic                   needs_tag;
  logic                   needs_entry;
  logic                   tag_alloc;
  logic                   entry_alloc;
  logic                   tag_fill;
  logic                   entry_fill;

  assign needs_tag = dc_is_sample | dc_coord;
  assign needs_entry = dc_is_alu & ~dc_coord;

  // compares against every pending writer by quad and index
  always_comb begin
    for (int t = 0; t < 32; t++) begin
      tag_quad_eq[t] = tag_busy[t] & (tag_quad[t] == dc_quad);
      remaining_now[t] = tag_remaining[t] & ~({4{ret_valid & (ret_tag == t[4:0])}} & ret_mask);
      tag_dest_match[t] = tag_quad_eq[t] & (tag_idx[t] == dc_dest);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_quad_eq[e] = entry_busy[e] & (entry_quad[e] == dc_quad);
      entry_dest_match[e] = entry_quad_eq[e] & (entry_idx[e] == dc_dest);
      entry_unwritten[e] = entry_arrived[e] | (res_valid & (res_tag == {1'b0, e[3:0]}));
    end
  end

  // source waits; a return taken this cycle counts as written
  for (genvar s = 0; s < 3; s++) begin : g_source
    logic        src_valid;
    logic [4:0]  src_idx;
    logic [31:0] tag_hit;
    logic [ENTRIES-1:0] entry_hit;
    logic [4:0]  tag_sum;
    logic [3:0]  tag_mask_sum;
    logic [3:0]  entry_sum;
    logic [3:0]  entry_mask_sum;

    assign src_valid = dc_src_valid[s];
    assign src_idx = dc_src_idx[s];

    always_comb begin
      for (int t = 0; t < 32; t++) begin
        tag_hit[t] = src_valid & tag_has_dest[t] & tag_quad_eq[t] & (tag_idx[t] == src_idx);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        entry_hit[e] = src_valid & entry_has_dest[e] & entry_quad_eq[e] & (entry_idx[e] == src_idx);
      end
    end

    always_comb begin
      tag_sum = 5'd0;
      tag_mask_sum = 4'd0;
      entry_sum = 4'd0;
      entry_mask_sum = 4'd0;
      for (int t = 0; t < 32; t++) begin
        tag_sum = tag_sum | ({5{tag_hit[t]}} & t[4:0]);
        tag_mask_sum = tag_mask_sum | ({4{tag_hit[t]}} & tag_mask[t] & remaining_now[t]);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        entry_sum = entry_sum | ({4{entry_hit[e]}} & e[3:0]);
        entry_mask_sum = entry_mask_sum | ({4{entry_hit[e]}} & entry_mask[e]);
      end
    end

    assign tag_match[s] = tag_hit;
    assign entry_match[s] = entry_hit;
    assign tag_id[s] = tag_sum;
    assign tag_wait[s] = tag_mask_sum;
    assign entry_id[s] = entry_sum;
    assign entry_wait[s] = entry_mask_sum;

    assign raw_stall[s] = |(entry_match[s] & entry_unwritten);
    assign wait_tag[s] = |tag_match[s];
    assign wait_id[s] = tag_id[s] | {1'b0, entry_id[s]};
    assign wait_mask[s] = tag_wait[s] | entry_wait[s];
  end

  // write after write, also for a destination out of range, so bundles of one name leave in order
  assign waw = (|tag_dest_match) | (|entry_dest_match);

  // write after read, for writers that are not ordered by dispatch
  for (genvar c = 0; c < COLLECTORS; c++) begin : g_collector
    logic [2:0] reads_dest;

    for (genvar s = 0; s < 3; s++) begin : g_source
      assign reads_dest[s] = coll_needread[c][s] & (coll_src_idx[c][s] == dc_dest);
    end

    assign war_coll[c] = (coll_quad[c] == dc_quad) & (|reads_dest);
  end

  always_comb begin
    war_issue = 1'b0;
    for (int s = 0; s < 3; s++) begin
      war_issue = war_issue | (issue_needread[s] & (issue_quad == dc_quad) & (issue_src_idx[s] == dc_dest));
    end
  end

  assign war = needs_tag & ((|war_coll) | war_issue);

  // free tag and entry, lowest first
  always_comb begin
    free_tag = 5'd0;
    for (int t = 31; t >= 0; t--) begin
      if (!tag_busy[t]) begin
        free_tag = t[4:0];
      end
    end
    free_entry = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_busy[e]) begin
        free_entry = e[3:0];
      end
    end
  end

  assign no_tag = needs_tag & (&tag_busy);

  // a configuration packet waits for an idle block
  assign idle = ~(|tag_busy) & ~(|entry_busy) & ~(|coll_busy) & ~issue_valid;

  assign hold = ((dc_is_alu | dc_is_sample) & (waw | war | (|raw_stall) | no_tag)) | (dc_is_config & ~idle);

  assign tag_alloc = take & needs_tag;
  assign entry_alloc = take & needs_entry;

  // fields of the free slot are written whenever decode holds a candidate; busy follows take
  assign tag_fill = dc_valid & needs_tag;
  assign entry_fill = dc_valid & needs_entry;

  // tag table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_busy <= 32'd0;
      tag_remaining <= '0;
    end else begin
      for (int t = 0; t < 32; t++) begin
        if (tag_alloc & (free_tag == t[4:0])) begin
          tag_busy[t] <= 1'b1;
          tag_remaining[t] <= 4'b1111;
        end else if (ret_valid & (ret_tag == t[4:0])) begin
          tag_busy[t] <= |remaining_now[t];
          tag_remaining[t] <= remaining_now[t];
        end
      end
    end
  end

  // a candidate held in decode while every tag is busy sees free_tag 0, and tag 0 keeps its fields
  always_ff @(posedge clk) begin
    for (int t = 0; t < 32; t++) begin
      if (tag_fill & ~tag_busy[t] & (free_tag == t[4:0])) begin
        tag_has_dest[t] <= dc_has_dest;
        tag_quad[t] <= dc_quad;
        tag_idx[t] <= dc_dest;
        tag_phys[t] <= dc_dest_phys;
        tag_mask[t] <= dc_mask;
      end
    end
  end

  // in-flight table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_busy <= '0;
      entry_arrived <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_alloc & (free_entry == e[3:0])) begin
          entry_busy[e] <= 1'b1;
          entry_arrived[e] <= 1'b0;
        end else if ((free_a_valid & (free_a_entry == e[3:0])) | (free_b_valid & (free_b_entry == e[3:0]))) begin
          entry_busy[e] <= 1'b0;
          entry_arrived[e] <= 1'b0;
        end else if (arrive_valid & (arrive_entry == e[3:0])) begin
          entry_arrived[e] <= 1'b1;
        end
      end
    end
  end

  // the table has no stall of its own, because it holds the in-flight bound
  always_ff @(posedge clk) begin
    if (reset_n & entry_alloc) begin
      assert (~&entry_busy);
    end
  end

  // a candidate held in decode while every entry is busy sees free_entry 0, and entry 0 keeps its fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_fill & ~entry_busy[e] & (free_entry == e[3:0])) begin
        entry_has_dest[e] <= dc_has_dest;
        entry_quad[e] <= dc_quad;
        entry_idx[e] <= dc_dest;
        entry_phys[e] <= dc_dest_phys;
        entry_mask[e] <= dc_mask;
      end
    end
  end

endmodule
