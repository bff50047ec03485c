`timescale 1ns/1ps

module tex_request_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // reset as the top level derives it
  logic rst_n = 1'b0;
  logic rst_q;
  logic reset_n;
  logic port_enable;
  logic port_reset_n;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // port_off takes port_enable and port_reset_n low with reset_n high, as in the first cycle of a reset, but
  // without the reset that follows at the top level
  logic port_off = 1'b0;
  logic port_reset_q;

  assign reset_n = rst_q;
  assign port_enable = rst_n & rst_q & ~port_off;
  assign port_reset_n = rst_n & ~port_off;

  always_ff @(posedge clk) begin
    port_reset_q <= port_reset_n;
  end

  logic          tex_req_valid;
  logic          tex_req_ready = 1'b0;
  logic [511:0]  tex_req_data;
  logic [4:0]    tex_req_tag;
  logic          lane_valid = 1'b0;
  logic [4:0]    lane_tag = '0;
  logic [511:0]  lane_data = '0;
  logic          disp_valid = 1'b0;
  logic [4:0]    disp_tag = '0;
  logic [511:0]  disp_data = '0;
  logic          coord_valid = 1'b0;
  logic [4:0]    coord_tag = '0;
  logic [511:0]  coord_data = '0;
  logic          reserve_lane = 1'b0;
  logic          reserve_alu = 1'b0;
  logic          room_any;
  logic          room_two;

  qs_tex_request dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_enable   (port_enable),
    .port_reset_n  (port_reset_n),
    .scan_en       (1'b0),
    .tex_req_valid (tex_req_valid),
    .tex_req_ready (tex_req_ready),
    .tex_req_data  (tex_req_data),
    .tex_req_tag   (tex_req_tag),
    .lane_valid    (lane_valid),
    .lane_tag      (lane_tag),
    .lane_data     (lane_data),
    .disp_valid    (disp_valid),
    .disp_tag      (disp_tag),
    .disp_data     (disp_data),
    .coord_valid   (coord_valid),
    .coord_tag     (coord_tag),
    .coord_data    (coord_data),
    .reserve_lane  (reserve_lane),
    .reserve_alu   (reserve_alu),
    .room_any      (room_any),
    .room_two      (room_two)
  );

  // requests of the next cycle, set by the test before each step
  logic  next_rst_n;
  logic  next_port_off;
  logic  next_ready;
  logic  next_reserve_lane;
  logic  next_reserve_alu;
  logic  next_lane;
  logic  next_disp;
  logic  next_coord;

  // reference model
  localparam int IDS = 131072;
  logic          expected [IDS];
  logic [4:0]    expected_tag [IDS];
  int            outstanding;
  int            occupancy;
  int            reserved;
  int            write_id;
  int            errors;
  int            transfers;
  int            cycle;
  logic          last_valid;
  logic          last_ready;
  logic          last_normal;
  logic [511:0]  last_data;
  logic [4:0]    last_tag;
  logic [511:0]  held_data;
  logic [4:0]    held_tag;
  string         test;
  logic          auto;
  int            auto_ready;
  int            auto_write;
  int            auto_reserve = 65;
  logic          claim;

  // producers that reserve on room_any and room_two and write a fixed delay later
  localparam int SLOTS = 16;
  logic [1:0]    port_a_slot [SLOTS];
  logic          port_b_slot [SLOTS];
  logic          produce;
  int            produce_ready;
  int            produce_want;
  int            produce_sample;
  int            lane_delay;
  int            sample_delay;
  int            coord_delay;

  // requests in write order, port a ahead of port b
  int            order [$];
  logic          check_order;

  // boundary cases that the producer case must reach
  localparam int COVERS = 8;
  int            covered [COVERS];
  string         cover_name [COVERS];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s cycle %0d: %s", test, cycle, message);
    end
  endfunction

  // data follows from the request number, so that only the tag is stored
  function automatic logic [511:0] new_data(int id);
    logic [511:0] value;
    logic [31:0] word;
    word = id;
    for (int w = 1; w < 16; w++) begin
      word = word * 32'd1103515245 + 32'd12345 + w;
      value[32*w +: 32] = word ^ (word >> 13);
    end
    value[31:0] = id;
    return value;
  endfunction

  function automatic void expect_request(logic [511:0] data, logic [4:0] tag);
    expected[data[31:0] % IDS] = 1'b1;
    expected_tag[data[31:0] % IDS] = tag;
    outstanding++;
  endfunction

  function automatic void clear_model();
    for (int i = 0; i < IDS; i++) begin
      expected[i] = 1'b0;
    end
    outstanding = 0;
    occupancy = 0;
    reserved = 0;
    order.delete();
  endfunction

  function automatic void expect_room(logic any, logic two);
    if (room_any !== any || room_two !== two) begin
      fail($sformatf("room_any %b room_two %b, expected %b %b", room_any, room_two, any, two));
    end
  endfunction

  function automatic void hit(int point, logic condition);
    if (condition) begin
      covered[point]++;
    end
  endfunction

  // A collector that claims the queue keeps lane 3 off the last free place, as the arbiter does. A sample is
  // dispatched only while its port a cycle is free of lane 3 writes, and lane 3 yields to a booked sample.
  function automatic void produce_requests();
    int now;
    int due;
    logic lane_want;
    logic sample;
    now = cycle % SLOTS;

    // writes due in this cycle
    next_lane = port_a_slot[now] == 2'd1;
    next_disp = port_a_slot[now] == 2'd2;
    next_coord = port_b_slot[now];
    port_a_slot[now] = 2'd0;
    port_b_slot[now] = 1'b0;

    next_ready = $urandom_range(99) < produce_ready;
    claim = $urandom_range(99) < produce_want;
    sample = $urandom_range(99) < produce_sample;
    lane_want = $urandom_range(99) < produce_want;

    // dispatch of a sample or coordinate bundle
    if (claim && room_any) begin
      if (sample) begin
        due = (cycle + sample_delay) % SLOTS;
        if (port_a_slot[due] == 2'd0) begin
          next_reserve_alu = 1'b1;
          port_a_slot[due] = 2'd2;
        end
      end else begin
        due = (cycle + coord_delay) % SLOTS;
        if (!port_b_slot[due]) begin
          next_reserve_alu = 1'b1;
          port_b_slot[due] = 1'b1;
        end
      end
    end

    // lane 3 grant
    hit(6, lane_want && claim && room_any && !room_two);
    due = (cycle + lane_delay) % SLOTS;
    if (lane_want && (room_two || (room_any && !claim)) && port_a_slot[due] == 2'd0) begin
      next_reserve_lane = 1'b1;
      port_a_slot[due] = 2'd1;
    end
  endfunction

  // a request is written only against a place reserved in an earlier cycle, and a reservation only with room
  function automatic void legal_inputs();
    int writes;
    writes = next_lane + next_disp + next_coord;
    if (next_lane && next_disp) begin
      $fatal(1, "bench: lane and dispatch write port a together");
    end
    if (rst_q === 1'b1 && writes > reserved) begin
      $fatal(1, "bench: %0d writes against %0d reserved places in cycle %0d", writes, reserved, cycle);
    end
    if (next_reserve_alu && !room_any) begin
      $fatal(1, "bench: reservation without room in cycle %0d", cycle);
    end
    if (next_reserve_lane && !(room_two || (room_any && !next_reserve_alu))) begin
      $fatal(1, "bench: lane reservation without room in cycle %0d", cycle);
    end
  endfunction

  // one cycle: drive after the edge, check before the next
  task automatic step();
    int id;
    int writes;
    int position;
    logic transfer;
    logic normal;

    @(posedge clk);
    #1;
    cycle++;

    // random reservations and writes on the room of this cycle
    if (auto) begin
      next_ready = $urandom_range(99) < auto_ready;
      claim = $urandom_range(1);
      next_reserve_alu = claim && room_any && $urandom_range(99) < auto_reserve;
      next_reserve_lane = $urandom_range(99) < auto_reserve && (room_two || (room_any && !claim));
      if (reserved > 0 && $urandom_range(99) < auto_write) begin
        if ($urandom_range(1)) begin
          next_lane = 1'b1;
        end else begin
          next_disp = 1'b1;
        end
      end
      if (reserved > next_lane + next_disp && $urandom_range(99) < auto_write) begin
        next_coord = 1'b1;
      end
    end
    if (produce) begin
      produce_requests();
    end
    legal_inputs();
    rst_n = next_rst_n;
    port_off = next_port_off;
    tex_req_ready = next_ready;
    reserve_lane = next_reserve_lane;
    reserve_alu = next_reserve_alu;
    lane_valid = next_lane;
    disp_valid = next_disp;
    coord_valid = next_coord;
    if (next_lane) begin
      lane_data = new_data(write_id);
      lane_tag = $urandom;
      write_id++;
    end
    if (next_disp) begin
      disp_data = new_data(write_id);
      disp_tag = $urandom;
      write_id++;
    end
    if (next_coord) begin
      coord_data = new_data(write_id);
      coord_tag = $urandom;
      write_id++;
    end

    @(negedge clk);
    normal = port_reset_n && port_reset_q;

    // port held off while port_reset_n is low or was low at the edge before
    if (!normal && tex_req_valid !== 1'b0) begin
      fail("tex_req_valid high in a reset cycle");
    end

    // a queued request is presented
    if (normal && tex_req_valid !== (occupancy > 0)) begin
      fail($sformatf("tex_req_valid %b with %0d requests queued", tex_req_valid, occupancy));
    end

    // held request unchanged until the transfer
    if (last_valid && !last_ready && last_normal && normal) begin
      if (tex_req_valid !== 1'b1) begin
        fail("tex_req_valid fell before the transfer");
      end else if (tex_req_data !== last_data || tex_req_tag !== last_tag) begin
        fail($sformatf("request changed while held: id %0d to %0d", last_data[31:0], tex_req_data[31:0]));
      end
    end

    // places in use or reserved
    if (rst_q && (room_any !== (occupancy + reserved != 3) || room_two !== (occupancy + reserved <= 1))) begin
      fail($sformatf("room_any %b room_two %b with %0d queued and %0d reserved", room_any, room_two, occupancy,
                     reserved));
    end
    if (occupancy + reserved > 3) begin
      fail("more than three places in use");
    end

    // writes within the free places, where a place freed by a pop is free from the next cycle
    writes = lane_valid + disp_valid + coord_valid;
    if (rst_q && writes > 0 && writes > 3 - occupancy) begin
      fail($sformatf("%0d writes into %0d free places", writes, 3 - occupancy));
    end

    // transfer at the coming edge
    transfer = normal && tex_req_valid === 1'b1 && tex_req_ready;
    if (transfer) begin
      id = tex_req_data[31:0];
      if (^tex_req_data === 1'bx || ^tex_req_tag === 1'bx) begin
        fail("unknown request data or tag");
      end else if (id <= 0 || id >= write_id || expected[id % IDS] !== 1'b1) begin
        fail($sformatf("request %0d delivered but not queued, or delivered twice", id));
      end else if (new_data(id) !== tex_req_data || expected_tag[id % IDS] !== tex_req_tag) begin
        fail($sformatf("request %0d delivered with wrong data or tag", id));
      end else begin
        expected[id % IDS] = 1'b0;
        outstanding--;
      end
      transfers++;
    end

    // first in, first out
    if (transfer && check_order) begin
      if (order.size() == 0) begin
        fail($sformatf("request %0d delivered with none in order", id));
      end else if (order[0] != id) begin
        fail($sformatf("request %0d delivered ahead of request %0d", id, order[0]));
        position = -1;
        foreach (order[i]) begin
          if (order[i] == id && position < 0) begin
            position = i;
          end
        end
        if (position >= 0) begin
          order.delete(position);
        end
      end else begin
        void'(order.pop_front());
      end
    end

    last_valid = tex_req_valid;
    last_ready = tex_req_ready;
    last_normal = normal;
    last_data = tex_req_data;
    last_tag = tex_req_tag;

    // model update at the coming edge
    if (!rst_q) begin
      clear_model();
    end else begin
      hit(0, occupancy == 2 && writes == 1 && transfer);
      hit(1, occupancy == 2 && writes == 1 && !transfer);
      hit(2, occupancy == 1 && writes == 2 && transfer);
      hit(3, occupancy + reserved == 2 && reserve_alu && !reserve_lane);
      hit(4, occupancy + reserved == 2 && reserve_lane && !reserve_alu);
      hit(5, occupancy + reserved == 3 && transfer);
      hit(7, occupancy + reserved == 1 && reserve_alu && reserve_lane);
      occupancy = occupancy - transfer + lane_valid + disp_valid + coord_valid;
      reserved = reserved - (lane_valid + disp_valid + coord_valid) + reserve_lane + reserve_alu;
      if (lane_valid) begin
        expect_request(lane_data, lane_tag);
        order.push_back(lane_data[31:0]);
      end
      if (disp_valid) begin
        expect_request(disp_data, disp_tag);
        order.push_back(disp_data[31:0]);
      end
      if (coord_valid) begin
        expect_request(coord_data, coord_tag);
        order.push_back(coord_data[31:0]);
      end
    end

    next_reserve_lane = 1'b0;
    next_reserve_alu = 1'b0;
    next_lane = 1'b0;
    next_disp = 1'b0;
    next_coord = 1'b0;
    next_port_off = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  task automatic reset(int cycles);
    next_rst_n = 1'b0;
    next_ready = 1'b0;
    idle(cycles);
    next_rst_n = 1'b1;
    idle(2);
  endtask

  // ready high until the queue is empty, then every request must be out
  task automatic drain();
    next_ready = 1'b1;
    idle(8);
    if (outstanding != 0) begin
      fail($sformatf("%0d requests never delivered", outstanding));
    end
    clear_model();
  endtask

  // n requests queued with ready low, through lane reservations
  task automatic fill(int n);
    next_ready = 1'b0;
    repeat (n) begin
      next_reserve_alu = 1'b1;
      step();
      next_coord = 1'b1;
      step();
    end
  endtask

  // random traffic within the reservation rule
  task automatic random_traffic(int cycles, int ready_percent, int write_percent, int reset_permille);
    int saved_reserve;
    auto_ready = ready_percent;
    auto_write = write_percent;
    auto = 1'b1;
    repeat (cycles) begin
      if ($urandom_range(999) < reset_permille) begin
        next_rst_n = 1'b0;
        repeat ($urandom_range(1, 3)) begin
          step();
        end
        next_rst_n = 1'b1;
      end else begin
        step();
      end
    end

    // remaining reservations written
    saved_reserve = auto_reserve;
    auto_reserve = 0;
    auto_write = 100;
    while (reserved > 0) begin
      step();
    end
    auto = 1'b0;
    auto_reserve = saved_reserve;
    drain();
  endtask

  // producers at the room boundary until the reservations are written, then a drain
  task automatic producer_traffic(int cycles, int ready_percent);
    produce_ready = ready_percent;
    produce_want = 90;
    produce_sample = 40;
    produce = 1'b1;
    idle(cycles);

    produce_want = 0;
    while (reserved > 0) begin
      step();
    end
    produce = 1'b0;
    drain();
  endtask

  initial begin
    int seed;
    int count;
    errors = 0;
    transfers = 0;
    cycle = 0;
    write_id = 1;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_normal = 1'b0;
    next_rst_n = 1'b0;
    next_port_off = 1'b0;
    next_ready = 1'b0;
    next_reserve_lane = 1'b0;
    next_reserve_alu = 1'b0;
    next_lane = 1'b0;
    next_disp = 1'b0;
    next_coord = 1'b0;
    produce = 1'b0;
    check_order = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      port_a_slot[i] = 2'd0;
      port_b_slot[i] = 1'b0;
    end
    for (int i = 0; i < COVERS; i++) begin
      covered[i] = 0;
    end
    cover_name[0] = "one write at one free place with a pop";
    cover_name[1] = "one write at one free place without a pop";
    cover_name[2] = "two writes at two free places with a pop";
    cover_name[3] = "last place reserved by a bundle";
    cover_name[4] = "last place reserved by lane 3";
    cover_name[5] = "pop with every place in use";
    cover_name[6] = "lane 3 held off the last place by a claim";
    cover_name[7] = "both reservations at two free places";
    clear_model();
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    reset(3);

    if (test == "full_empty") begin
      // full queue held, then emptied
      fill(3);
      if (room_any !== 1'b0 || room_two !== 1'b0) begin
        fail("room reported with three requests queued");
      end
      idle(6);
      next_ready = 1'b1;
      idle(3);
      next_ready = 1'b0;
      idle(2);
      if (tex_req_valid !== 1'b0 || room_two !== 1'b1) begin
        fail("queue not empty after three transfers");
      end
      fill(3);
      drain();
    end else if (test == "back_to_back") begin
      // ready held high with a write every cycle, one and two ports
      next_ready = 1'b1;
      next_reserve_alu = 1'b1;
      step();
      repeat (40) begin
        next_reserve_alu = 1'b1;
        next_coord = 1'b1;
        step();
      end
      next_lane = 1'b1;
      step();

      // as many reservations and writes as the room allows, ready always high
      auto_reserve = 100;
      random_traffic(400, 100, 100, 0);
      auto_reserve = 65;
    end else if (test == "last_transfer") begin
      // a write in the cycle of the last transfer, and into a queue whose head leaves
      fill(1);
      next_reserve_alu = 1'b1;
      step();
      next_ready = 1'b1;
      next_coord = 1'b1;
      step();
      next_ready = 1'b0;
      idle(2);
      drain();

      // one queued, two reserved, both written while the head leaves
      fill(1);
      next_reserve_alu = 1'b1;
      next_reserve_lane = 1'b1;
      step();
      next_ready = 1'b1;
      next_lane = 1'b1;
      next_coord = 1'b1;
      step();
      next_ready = 1'b0;
      idle(3);
      drain();

      // two queued, one free, the place freed by a pop reserved at once and both written together
      fill(2);
      next_reserve_alu = 1'b1;
      step();
      next_ready = 1'b1;
      step();
      next_ready = 1'b0;
      next_reserve_lane = 1'b1;
      step();
      next_lane = 1'b1;
      next_coord = 1'b1;
      step();
      idle(2);
      next_ready = 1'b1;
      idle(1);
      next_ready = 1'b0;
      idle(2);
      drain();
    end else if (test == "ready_toggle") begin
      // ready toggling every cycle and at random with a full queue
      fill(3);
      repeat (12) begin
        next_ready = ~next_ready;
        step();
      end
      drain();
      random_traffic(2000, 50, 80, 0);
    end else if (test == "reset") begin
      // rst_n low with the request held, with it taken, for one and several cycles
      for (int length = 1; length <= 3; length++) begin
        for (int ready = 0; ready < 2; ready++) begin
          fill(2);
          next_ready = ready;
          next_rst_n = 1'b0;
          idle(length);
          next_rst_n = 1'b1;
          next_ready = 1'b1;
          idle(4);
          if (outstanding != 0) begin
            fail("model kept requests over a reset");
          end
          if (room_two !== 1'b1 || tex_req_valid !== 1'b0) begin
            fail("queue not empty after reset");
          end
        end
      end
      fill(1);
      drain();
    end else if (test == "after_reset") begin
      // writes in the reset cycles are dropped, a write in the first cycle after reset is sent
      for (int ready = 0; ready < 2; ready++) begin
        fill(1);
        next_reserve_alu = 1'b1;
        next_reserve_lane = 1'b1;
        step();
        next_ready = ready;
        next_rst_n = 1'b0;
        next_coord = 1'b1;
        step();
        next_rst_n = 1'b1;
        next_lane = 1'b1;
        step();
        next_reserve_alu = 1'b1;
        step();
        next_coord = 1'b1;
        step();
        next_ready = 1'b1;
        idle(3);
        if (transfers == 0 || outstanding != 0) begin
          fail("request of the first cycle after reset not sent");
        end
      end

      // a reservation in the first cycle after reset and a write at once
      next_rst_n = 1'b0;
      step();
      next_rst_n = 1'b1;
      step();
      next_reserve_alu = 1'b1;
      next_reserve_lane = 1'b1;
      next_ready = 1'b1;
      step();
      next_lane = 1'b1;
      next_coord = 1'b1;
      step();
      drain();
    end else if (test == "one_free_place") begin
      check_order = 1'b1;

      // two queued, the last place reserved by a bundle and written in the cycle of a pop
      fill(2);
      next_reserve_alu = 1'b1;
      step();
      expect_room(1'b1, 1'b0);
      next_ready = 1'b1;
      next_coord = 1'b1;
      step();
      expect_room(1'b0, 1'b0);
      next_ready = 1'b0;
      step();
      expect_room(1'b1, 1'b0);

      // the same through lane 3
      next_reserve_lane = 1'b1;
      step();
      expect_room(1'b1, 1'b0);
      next_ready = 1'b1;
      next_lane = 1'b1;
      step();
      expect_room(1'b0, 1'b0);
      next_ready = 1'b0;
      step();
      expect_room(1'b1, 1'b0);

      // last place reserved in the cycle of a pop, the freed place taken by lane 3, both written with a pop
      next_ready = 1'b1;
      next_reserve_alu = 1'b1;
      step();
      expect_room(1'b1, 1'b0);
      next_ready = 1'b0;
      next_reserve_lane = 1'b1;
      step();
      expect_room(1'b1, 1'b0);
      next_ready = 1'b1;
      next_disp = 1'b1;
      next_coord = 1'b1;
      step();
      expect_room(1'b0, 1'b0);
      next_ready = 1'b0;
      step();
      expect_room(1'b1, 1'b0);

      // full queue popped, the freed place reported from the next cycle only
      next_reserve_alu = 1'b1;
      step();
      next_coord = 1'b1;
      step();
      expect_room(1'b0, 1'b0);
      next_ready = 1'b1;
      step();
      expect_room(1'b0, 1'b0);
      step();
      expect_room(1'b1, 1'b0);

      // two reservations at two free places while the last request leaves, then the third place
      next_reserve_alu = 1'b1;
      next_reserve_lane = 1'b1;
      step();
      expect_room(1'b1, 1'b1);
      next_ready = 1'b0;
      next_reserve_alu = 1'b1;
      step();
      expect_room(1'b1, 1'b0);
      next_lane = 1'b1;
      next_coord = 1'b1;
      step();
      expect_room(1'b0, 1'b0);
      next_ready = 1'b1;
      next_disp = 1'b1;
      step();
      expect_room(1'b0, 1'b0);
      next_ready = 1'b0;
      step();
      expect_room(1'b1, 1'b0);
      drain();
    end else if (test == "producers") begin
      check_order = 1'b1;
      for (int segment = 0; segment < 12; segment++) begin
        lane_delay = 1 + segment % 3;
        sample_delay = 1 + segment % 2;
        coord_delay = 1 + segment % 7;
        producer_traffic(800, segment < 6 ? 30 : 70);
      end
      for (int i = 0; i < COVERS; i++) begin
        if (covered[i] == 0) begin
          $display("FAIL %s: never reached: %s", test, cover_name[i]);
          errors++;
        end
      end
    end else if (test == "port_enable_low") begin
      check_order = 1'b1;

      // port a and port b into an empty queue, the port disabled for a cycle with ready high, then held
      next_reserve_alu = 1'b1;
      next_reserve_lane = 1'b1;
      step();
      next_lane = 1'b1;
      next_coord = 1'b1;
      step();
      step();
      held_data = tex_req_data;
      held_tag = tex_req_tag;
      next_ready = 1'b1;
      next_port_off = 1'b1;
      step();
      next_ready = 1'b0;
      step();
      if (tex_req_data !== held_data || tex_req_tag !== held_tag) begin
        fail($sformatf("request %0d replaced by %0d over the cycle with the port disabled", held_data[31:0],
                       tex_req_data[31:0]));
      end
      drain();

      // none to three queued, with and without a write in the cycle with the port disabled
      for (int queued = 0; queued <= 3; queued++) begin
        for (int write = 0; write < 2; write++) begin
          if (queued + write > 0 && queued + write <= 3) begin
            fill(queued);
            next_reserve_alu = write;
            step();
            held_data = tex_req_data;
            held_tag = tex_req_tag;
            next_ready = 1'b1;
            next_port_off = 1'b1;
            next_coord = write;
            step();
            next_ready = 1'b0;
            step();
            if (queued > 0 && (tex_req_data !== held_data || tex_req_tag !== held_tag)) begin
              fail($sformatf("request %0d replaced by %0d over the cycle with the port disabled", held_data[31:0],
                             tex_req_data[31:0]));
            end
            drain();
          end
        end
      end
    end else if (test == "random") begin
      random_traffic(20000, 60, 70, 0);
      random_traffic(20000, 90, 95, 0);
      random_traffic(20000, 20, 95, 0);
      random_traffic(20000, 70, 80, 3);
    end else begin
      $fatal(1, "unknown test %s", test);
    end

    count = transfers;
    if (count == 0) begin
      fail("no transfer at all");
    end
    if (errors == 0) begin
      $display("PASS %s: %0d transfers in %0d cycles", test, transfers, cycle);
    end else begin
      $display("FAIL %s: %0d errors, %0d transfers in %0d cycles", test, errors, transfers, cycle);
    end
    $finish;
  end

endmodule
