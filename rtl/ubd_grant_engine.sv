module ubd_grant_engine (
  input  logic        clk,
  input  logic        reset,
  input  logic        gc_sync,
  input  logic [3:0]  slot_start,
  input  logic [3:0]  group_reset,
  input  logic        swap_request,
  input  logic        map_request,
  input  logic        map_write,
  input  logic [7:0]  map_address,
  input  logic [31:0] map_write_data,
  input  logic        alloc_ready,
  input  logic [5:0]  alloc_gid,
  output logic [15:0] record_granted,
  output logic [95:0] record_gid,
  output logic [79:0] record_leaf,
  output logic [79:0] record_k,
  output logic [63:0] record_index,
  output logic        alloc_valid,
  output logic [4:0]  alloc_leaf,
  output logic [15:0] alloc_mask,
  output logic [1:0]  alloc_slot,
  output logic        map_ack,
  output logic [31:0] map_read_data,
  output logic        swap_pending,
  output logic        active_map,
  output logic        walk_running,
  output logic [3:0]  group_aligned,
  output logic [2:0]  map_errors
);

  logic [3:0]  sync_stage;
  logic        sync_seen;

  logic        port_issue;
  logic        port_busy;
  logic        walk_read;
  logic [7:0]  walk_address;
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  logic [22:0] walk_data;

  logic        fetch_valid;
  logic [7:0]  fetch_address;
  logic        entry_valid;
  logic [7:0]  entry_address;
  logic [22:0] entry;
  logic [15:0] entry_mask;
  logic [3:0]  entry_groups;
  logic        entry_slot_end;
  logic        entry_map_end;

  logic [5:0]  walk_slot;
  logic [1:0]  walk_record;
  logic        walk_first;
  logic        slot_open;
  logic [15:0] slot_mask;
  logic        overlap;
  logic        grant_usable;
  logic        processing;
  logic        wants_grant;
  logic        entry_go;
  logic        stall;
  logic        wrap;
  logic        restart;
  logic        stop;
  logic        flush;
  logic        apply_swap;
  logic        alloc_fire;

  logic [3:0]  aligned;
  logic [3:0]  armed;
  logic [3:0]  expect_first;
  logic [5:0]  next_slot [4];
  logic [5:0]  next_after [4];
  logic [5:0]  reference;
  logic [5:0]  distance [4];
  logic [5:0]  distance_next [4];
  logic [5:0]  distance_reference;
  logic        lead_member;
  logic [5:0]  lead_slot;
  logic [5:0]  lead_distance;
  logic        lead_taking;
  logic        walk_step;
  logic [3:0]  member;
  logic [3:0]  taking;
  logic [3:0]  behind;
  logic [3:0]  level;
  logic [3:0]  too_far;
  logic        gate_open;
  logic [3:0]  base_include;
  logic [3:0]  include_stable;
  logic [3:0]  include_now;
  logic [3:0]  matched;
  logic [3:0]  group_error;
  logic        overlap_error;

  logic [2:0]  fetch_count [4];
  logic [2:0]  nibble_count [4];
  logic [3:0]  nibble_base [4];
  logic [3:0]  position [16];
  logic [4:0]  width;

  logic [5:0]  record_slot [4];
  logic [3:0]  record_started;
  logic [3:0]  record_complete;
  logic [3:0]  record_first;
  logic [3:0]  record_include [4];
  logic [15:0] record_valid [4];
  logic [5:0]  record_grant [4][16];
  logic [4:0]  record_leaf_number [4][16];
  logic [4:0]  record_width [4][16];
  logic [3:0]  record_position [4][16];

  // gc_sync port register and delay
  // A strobe that reached the pins before gc_sync was registered reaches slot_start up to three
  // cycles later (falling-edge capture, then the write pointer synchronizer, one cycle more when
  // it resolves late). gc_sync waits three more cycles, so that such a strobe never opens slot 0
  // of an armed group or meets the slot 0 check of an aligned one. The lead of 48 cycles over
  // slot 0 covers the delay.
  always_ff @(posedge clk) begin
    if (reset) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[2:0], gc_sync};
    end
  end

  assign sync_seen = sync_stage[3];

  // map macros, the walk on the active one and the register port on the shadow
  // the issue waits out a core reset so that a write the port never acknowledged leaves the map as it was
  assign port_issue = map_request & ~swap_pending & ~port_busy & ~reset;

  ubd_map_ram u_map_a (
    .clk        (clk),
    .enable     (active_map ? port_issue : walk_read),
    .write      (active_map & map_write),
    .address    (active_map ? map_address : walk_address),
    .write_data (map_write_data),
    .read_data  (read_data_a)
  );

  ubd_map_ram u_map_b (
    .clk        (clk),
    .enable     (active_map ? walk_read : port_issue),
    .write      (~active_map & map_write),
    .address    (active_map ? walk_address : map_address),
    .write_data (map_write_data),
    .read_data  (read_data_b)
  );

  assign walk_data = active_map ? read_data_b[22:0] : read_data_a[22:0];
  assign map_read_data = active_map ? read_data_a : read_data_b;

  // a write is acknowledged at the edge that writes the macro, a read when its data is out
  assign map_ack = port_busy | (port_issue & map_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_busy <= 1'b0;
    end else begin
      port_busy <= port_issue & ~map_write;
    end
  end

  // swap
  assign apply_swap = swap_pending & (wrap | restart);

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_pending <= 1'b0;
      active_map <= 1'b0;
    end else begin
      swap_pending <= ~apply_swap & (swap_pending | swap_request);
      active_map <= active_map ^ apply_swap;
    end
  end

  // entry decode
  assign entry_mask = entry[20:5];
  assign entry_slot_end = entry[21] | entry[22];
  assign entry_map_end = entry[22];
  assign alloc_leaf = entry[4:0];
  assign alloc_mask = entry_mask;
  assign alloc_slot = walk_slot[1:0];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      entry_groups[g] = |entry_mask[4*g +: 4];
    end
  end

  // width and index of each subcarrier
  // the nibble counts are taken before the entry register to keep the walk step short
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      fetch_count[q] = 3'(walk_data[4*q+5]) + 3'(walk_data[4*q+6]) + 3'(walk_data[4*q+7]) + 3'(walk_data[4*q+8]);
    end
    nibble_base[0] = 4'd0;
    nibble_base[1] = 4'(nibble_count[0]);
    nibble_base[2] = 4'(nibble_count[0]) + 4'(nibble_count[1]);
    nibble_base[3] = 4'(nibble_count[0]) + 4'(nibble_count[1]) + 4'(nibble_count[2]);
    width = 5'(nibble_base[3]) + 5'(nibble_count[3]);
    for (int q = 0; q < 4; q++) begin
      position[4*q] = nibble_base[q];
      position[4*q+1] = nibble_base[q] + 4'(entry_mask[4*q]);
      position[4*q+2] = nibble_base[q] + 4'(entry_mask[4*q]) + 4'(entry_mask[4*q+1]);
      position[4*q+3] = nibble_base[q] + 4'(entry_mask[4*q]) + 4'(entry_mask[4*q+1]) + 4'(entry_mask[4*q+2]);
    end
  end

  // distance of each group behind the walk
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      behind[g] = distance[g][5];
      level[g] = distance[g] == 6'd0;
      too_far[g] = ~distance[g][5] & (distance[g][4:0] > 5'd2);
      member[g] = (aligned[g] | armed[g]) & ~group_reset[g];
      taking[g] = slot_start[g] & (aligned[g] | armed[g]);
      next_after[g] = next_slot[g] + 6'(taking[g]);
      if (walk_step == taking[g]) begin
        distance_next[g] = distance[g];
      end else if (walk_step) begin
        distance_next[g] = distance[g] + 6'd1;
      end else begin
        distance_next[g] = distance[g] - 6'd1;
      end
    end
  end

  assign gate_open = ~|(member & too_far);
  assign base_include = member & ~behind;
  assign include_stable = (slot_open ? record_include[walk_record] : base_include) & ~group_reset & ~behind;

  // a group that opens the walk's slot in this cycle has sampled the record already
  assign include_now = include_stable & ~(taking & level);

  // walk step
  assign walk_record = walk_slot[1:0];
  assign overlap = slot_open & |(entry_mask & slot_mask);
  assign grant_usable = |entry_mask & ~overlap;
  assign processing = entry_valid & (slot_open | gate_open);
  assign wants_grant = grant_usable & ~|(entry_groups & ~include_stable);
  assign alloc_valid = processing & grant_usable & ~|(entry_groups & ~include_now);
  assign alloc_fire = alloc_valid & alloc_ready;
  assign entry_go = processing & (~wants_grant | alloc_ready);
  assign stall = entry_valid & ~entry_go;
  assign wrap = entry_go & entry_map_end;
  assign restart = sync_seen & ~|member & ~&group_reset;
  assign stop = walk_running & ~|member & ~restart;
  assign flush = wrap | restart | stop;
  assign walk_read = walk_running & ~stall & ~flush;
  assign overlap_error = entry_go & |entry_mask & overlap;
  assign walk_step = entry_go & entry_slot_end & ~restart & ~stop;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_running <= 1'b0;
      walk_address <= '0;
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
      walk_slot <= '0;
      walk_first <= 1'b1;
      slot_open <= 1'b0;
    end else begin
      if (restart) begin
        walk_running <= 1'b1;
      end else if (stop) begin
        walk_running <= 1'b0;
      end

      if (restart || wrap) begin
        walk_address <= '0;
      end else if (stall) begin
        walk_address <= entry_address + 8'd1;
      end else if (walk_read) begin
        walk_address <= walk_address + 8'd1;
      end

      fetch_valid <= walk_read;

      if (flush) begin
        entry_valid <= 1'b0;
      end else if (!stall) begin
        entry_valid <= fetch_valid;
      end

      if (restart || stop) begin
        slot_open <= 1'b0;
        walk_first <= 1'b1;
      end else if (entry_go) begin
        slot_open <= ~entry_slot_end;
        if (entry_slot_end) begin
          walk_slot <= walk_slot + 6'd1;
          walk_first <= entry_map_end;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_address <= walk_address;
    if (!stall) begin
      entry <= walk_data;
      for (int q = 0; q < 4; q++) begin
        nibble_count[q] <= fetch_count[q];
      end
      entry_address <= fetch_address;
    end
    if (entry_go) begin
      slot_mask <= (slot_open ? slot_mask : 16'd0) | (overlap ? 16'd0 : entry_mask);
    end
  end

  // record ring
  for (genvar r = 0; r < 4; r++) begin : g_record
    logic opening;
    logic filling;
    logic writing;

    // the fields load while a grant waits for its number, and only the valid bit waits for the allocation
    assign opening = entry_go & ~slot_open & (walk_record == 2'(r));
    assign filling = processing & grant_usable & (walk_record == 2'(r));
    assign writing = alloc_fire & (walk_record == 2'(r));

    always_ff @(posedge clk) begin
      if (reset) begin
        record_started[r] <= 1'b0;
        record_complete[r] <= 1'b0;
        record_include[r] <= '0;
      end else begin
        if (opening) begin
          record_started[r] <= 1'b1;
          record_include[r] <= base_include & ~group_reset;
        end else begin
          record_include[r] <= record_include[r] & ~group_reset;
        end
        if (entry_go && (walk_record == 2'(r))) begin
          record_complete[r] <= entry_slot_end;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (opening) begin
        record_slot[r] <= walk_slot;
        record_first[r] <= walk_first;
      end
    end

    for (genvar s = 0; s < 16; s++) begin : g_lane
      always_ff @(posedge clk) begin
        if (writing && entry_mask[s]) begin
          record_valid[r][s] <= 1'b1;
        end else if (opening) begin
          record_valid[r][s] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (filling && entry_mask[s]) begin
          record_grant[r][s] <= alloc_gid;
          record_leaf_number[r][s] <= entry[4:0];
          record_width[r][s] <= width;
          record_position[r][s] <= position[s];
        end
      end
    end
  end

  // group alignment
  // a group armed by gc_sync takes the position of the first group in the walk
  always_comb begin
    lead_member = 1'b0;
    lead_slot = walk_slot;
    lead_distance = '0;
    lead_taking = 1'b0;
    for (int g = 3; g >= 0; g--) begin
      if (member[g]) begin
        lead_member = 1'b1;
        lead_slot = next_slot[g];
        lead_distance = distance[g];
        lead_taking = taking[g];
      end
    end
    reference = lead_slot + 6'(lead_taking);
    if (!lead_member || (walk_step == lead_taking)) begin
      distance_reference = lead_distance;
    end else if (walk_step) begin
      distance_reference = lead_distance + 6'd1;
    end else begin
      distance_reference = lead_distance - 6'd1;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [1:0] slot_record;

    assign slot_record = next_slot[g][1:0];
    assign matched[g] = record_started[slot_record] & (record_slot[slot_record] == next_slot[g]);
    assign group_error[g] = taking[g] & (~matched[g] | ~record_complete[slot_record] |
                                         (expect_first[g] & ~record_first[slot_record]));

    always_ff @(posedge clk) begin
      if (reset) begin
        aligned[g] <= 1'b0;
        armed[g] <= 1'b0;
        expect_first[g] <= 1'b0;
        next_slot[g] <= '0;
        distance[g] <= '0;
      end else if (group_reset[g]) begin
        aligned[g] <= 1'b0;
        armed[g] <= 1'b0;
        expect_first[g] <= 1'b0;
      end else if (taking[g]) begin
        aligned[g] <= 1'b1;
        armed[g] <= 1'b0;
        expect_first[g] <= sync_seen;
        next_slot[g] <= next_after[g];
        distance[g] <= distance_next[g];
      end else if (sync_seen && aligned[g]) begin
        expect_first[g] <= 1'b1;
        distance[g] <= distance_next[g];
      end else if (sync_seen && !armed[g]) begin
        armed[g] <= 1'b1;
        expect_first[g] <= 1'b1;
        next_slot[g] <= reference;
        distance[g] <= distance_reference;
      end else begin
        distance[g] <= distance_next[g];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_output
      localparam int S = 4 * g + i;

      assign record_granted[S] = (aligned[g] | armed[g]) & matched[g] & record_include[slot_record][g] &
                                 record_valid[slot_record][S];
      assign record_gid[6*S +: 6] = record_grant[slot_record][S];
      assign record_leaf[5*S +: 5] = record_leaf_number[slot_record][S];
      assign record_k[5*S +: 5] = record_width[slot_record][S];
      assign record_index[4*S +: 4] = record_position[slot_record][S];
    end
  end

  assign group_aligned = aligned;

  always_ff @(posedge clk) begin
    if (reset) begin
      map_errors <= '0;
    end else begin
      map_errors <= 3'(group_error[0]) + 3'(group_error[1]) + 3'(group_error[2]) + 3'(group_error[3]) +
                    3'(overlap_error);
    end
  end

endmodule
