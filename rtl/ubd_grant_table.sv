module ubd_grant_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         alloc_valid,
  input  logic [4:0]   alloc_leaf,
  input  logic [15:0]  alloc_mask,
  input  logic [1:0]   alloc_slot,
  input  logic [15:0]  event_valid,
  input  logic [47:0]  event_kind,
  input  logic [95:0]  event_gid,
  input  logic [175:0] event_length,
  input  logic [15:0]  single_pass,
  input  logic [95:0]  single_gid,
  input  logic [15:0]  finish_valid,
  input  logic [95:0]  finish_gid,
  input  logic [3:0]   group_reset,
  input  logic         retire_valid,
  input  logic [5:0]   retire_gid,
  input  logic         abort_taken,
  output logic         alloc_ready,
  output logic [5:0]   alloc_gid,
  output logic [15:0]  event_ack,
  output logic [15:0]  finish_ack,
  output logic [63:0]  drop_vector,
  output logic [63:0]  eligible_vector,
  output logic [63:0]  ready_vector,
  output logic [127:0] slot_vector,
  output logic [5:0]   oldest_gid,
  output logic         abort_valid,
  output logic [5:0]   abort_gid,
  output logic [4:0]   abort_leaf,
  output logic         broadcast_valid,
  output logic [5:0]   broadcast_gid,
  output logic         count_sync,
  output logic         count_crc,
  output logic         count_leaf,
  output logic [4:0]   count_length,
  output logic         count_loss,
  output logic         count_grant
);

  localparam logic [2:0] KIND_PASS = 3'd0;
  localparam logic [2:0] KIND_SYNC = 3'd1;
  localparam logic [2:0] KIND_CRC = 3'd2;
  localparam logic [2:0] KIND_LEAF = 3'd3;
  localparam logic [2:0] KIND_LOSS = 3'd4;
  localparam logic [2:0] KIND_DROP = 3'd5;

  function automatic logic [15:0] first_one(input logic [15:0] value);
    logic [15:0] below;
    below = value;
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    return value & ~(below << 1);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < 16; i++) begin
      result = result | ({4{one_hot[i]}} & 4'(i));
    end
    return result;
  endfunction

  function automatic logic [15:0] round_robin(input logic [15:0] request, input logic [3:0] pointer);
    logic [15:0] upper;
    upper = request & ~((16'd1 << pointer) - 16'd1);
    return (|upper) ? first_one(upper) : first_one(request);
  endfunction

  function automatic logic [7:0] first_one_eight(input logic [7:0] value);
    logic [7:0] below;
    below = value;
    for (int step = 1; step < 8; step = step * 2) begin
      below = below | (below << step);
    end
    return value & ~(below << 1);
  endfunction

  function automatic logic [2:0] encode_eight(input logic [7:0] one_hot);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result | ({3{one_hot[i]}} & 3'(i));
    end
    return result;
  endfunction

  // lowest set bit of 64, as eight groups of eight
  function automatic logic [6:0] find_first(input logic [63:0] value);
    logic [7:0] group_any;
    logic [2:0] group_index;
    for (int q = 0; q < 8; q++) begin
      group_any[q] = |value[8*q +: 8];
    end
    group_index = encode_eight(first_one_eight(group_any));
    return {|group_any, group_index, encode_eight(first_one_eight(value[8*group_index +: 8]))};
  endfunction

  // an event queued or in flight for a grant
  function automatic logic event_pending(input logic [5:0] gid, input logic [15:0] valid, input logic [95:0] gids,
                                         input logic check, input logic [5:0] check_gid, input logic apply,
                                         input logic [5:0] apply_gid);
    logic hit;
    hit = (check & (check_gid == gid)) | (apply & (apply_gid == gid));
    for (int i = 0; i < 16; i++) begin
      hit = hit | (valid[i] & (gids[6*i +: 6] == gid));
    end
    return hit;
  endfunction

  logic [63:0] busy;
  logic [4:0]  leaf [64];
  logic [3:0]  groups [64];
  logic [15:0] pending [64];
  logic [4:0]  headers_left [64];
  logic [63:0] single;
  logic [10:0] length [64];
  logic [63:0] discarded;
  logic [63:0] lost;
  logic [63:0] loss_ended;
  logic [63:0] waiting;
  logic [5:0]  predecessor [64];
  logic [1:0]  slot [64];
  logic [15:0] reset_lanes;

  logic [6:0]  head;
  logic [6:0]  tail;
  logic        head_free;
  logic        finish_hit;
  logic        alloc_fire;
  logic        alloc_waits;
  logic        write_valid;
  logic [5:0]  write_gid;
  logic [4:0]  write_leaf;
  logic [15:0] write_mask;
  logic [1:0]  write_slot;
  logic [3:0]  write_groups;
  logic [4:0]  alloc_headers;
  logic [4:0]  write_headers;
  logic        write_single;
  logic        write_waits;
  logic [5:0]  write_predecessor;
  logic [3:0]  write_reset;
  logic [15:0] write_reset_lanes;
  logic        write_marked;
  logic [63:0] write_select;

  logic [5:0]  leaf_newest [32];
  logic [31:0] leaf_open;

  logic [3:0]  event_pointer;
  logic [15:0] event_pick;
  logic [15:0] event_request;
  logic [15:0] joining;
  logic [15:0] check_joined;
  logic [4:0]  check_count;
  logic [4:0]  check_left;
  logic [4:0]  apply_count;
  logic [4:0]  apply_left;
  logic [63:0] single_hit;
  logic [3:0]  event_index;
  logic [2:0]  picked_kind;
  logic [5:0]  picked_gid;
  logic [10:0] picked_length;
  logic        check_valid;
  logic [2:0]  check_kind;
  logic [5:0]  check_gid;
  logic [10:0] check_length;
  logic [3:0]  check_lane;
  logic [10:0] stored_length;
  logic        apply_valid;
  logic [2:0]  apply_kind;
  logic [5:0]  apply_gid;
  logic [10:0] apply_length;
  logic [3:0]  apply_lane;
  logic        apply_first;
  logic        apply_mismatch;
  logic        apply_header;
  logic        apply_fail;
  logic [15:0] apply_clear;
  logic [63:0] apply_select;

  logic [3:0]  finish_pointer;
  logic [15:0] finish_pick;
  logic [15:0] finish_join;
  logic [5:0]  picked_finish_gid;
  logic        stage_finish;
  logic [5:0]  stage_finish_gid;
  logic [15:0] stage_finish_lane;
  logic [63:0] finish_select;

  logic [63:0] ready_discard;
  logic [63:0] ready_lost;
  logic [63:0] discard_flight;
  logic [63:0] lost_flight;
  logic [5:0]  abort_sent_gid;
  logic [6:0]  discard_search;
  logic [6:0]  lost_search;
  logic        discard_found;
  logic [5:0]  discard_candidate;
  logic        lost_found;
  logic [5:0]  lost_candidate;
  logic        silent_retire;
  logic        retire_any;
  logic [5:0]  retire_now;
  logic [63:0] retire_select;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      reset_lanes[4*g +: 4] = {4{group_reset[g]}};
    end
  end

  // header events, picked, checked and applied in three cycles
  // Passes of the picked grant with the picked length join the pick and leave their queues a cycle
  // later, so that a grant on several subcarriers is checked in one pass of the pipeline.
  assign event_request = event_valid & ~check_joined;
  assign event_pick = round_robin(event_request, event_pointer);
  assign event_ack = event_pick | check_joined;
  assign event_index = encode(event_pick);

  always_comb begin
    picked_kind = '0;
    picked_gid = '0;
    picked_length = '0;
    for (int i = 0; i < 16; i++) begin
      picked_kind = picked_kind | ({3{event_pick[i]}} & event_kind[3*i +: 3]);
      picked_gid = picked_gid | ({6{event_pick[i]}} & event_gid[6*i +: 6]);
      picked_length = picked_length | ({11{event_pick[i]}} & event_length[11*i +: 11]);
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      joining[i] = event_request[i] & ~event_pick[i] & (picked_kind == KIND_PASS) &
                   (event_kind[3*i +: 3] == KIND_PASS) & (event_gid[6*i +: 6] == picked_gid) &
                   (event_length[11*i +: 11] == picked_length);
    end
  end

  always_comb begin
    check_count = '0;
    for (int i = 0; i < 16; i++) begin
      check_count = check_count + 5'(check_joined[i]);
    end
  end

  // headers still to check, with a write of the apply stage to the same grant forwarded
  assign check_left = ((apply_header & (apply_gid == check_gid)) ? apply_left : headers_left[check_gid]) -
                      ((check_kind != KIND_LOSS) & (check_kind <= KIND_DROP) ? check_count + 5'd1 : 5'd0);

  // a stored length of zero means that no header of the grant has passed yet
  assign stored_length = (apply_valid & apply_first & (apply_gid == check_gid)) ? apply_length : length[check_gid];

  always_ff @(posedge clk) begin
    if (reset) begin
      event_pointer <= '0;
      check_valid <= 1'b0;
      apply_valid <= 1'b0;
      check_joined <= '0;
    end else begin
      if (|event_request) begin
        event_pointer <= event_index + 4'd1;
      end
      check_valid <= |event_request;
      apply_valid <= check_valid;
      check_joined <= joining;
    end
  end

  always_ff @(posedge clk) begin
    check_kind <= picked_kind;
    check_gid <= picked_gid;
    check_length <= picked_length;
    check_lane <= event_index;
    apply_kind <= check_kind;
    apply_gid <= check_gid;
    apply_length <= check_length;
    apply_lane <= check_lane;
    apply_count <= check_count;
    apply_left <= check_left;
    apply_first <= (check_kind == KIND_PASS) & (stored_length == 11'd0);
    apply_mismatch <= (check_kind == KIND_PASS) & (stored_length != 11'd0) & (stored_length != check_length);
  end

  assign apply_header = apply_valid & (apply_kind != KIND_LOSS) & (apply_kind <= KIND_DROP);
  assign apply_fail = apply_valid & (apply_kind == KIND_SYNC || apply_kind == KIND_CRC || apply_kind == KIND_LEAF ||
                                     apply_mismatch);
  assign apply_clear = (apply_valid & (apply_kind == KIND_SYNC || apply_kind == KIND_CRC || apply_kind == KIND_LEAF ||
                                       apply_kind == KIND_DROP)) ? (16'd1 << apply_lane) : 16'd0;
  assign apply_select = {63'b0, apply_valid} << apply_gid;

  // passes of single-subcarrier grants, all sixteen in the cycle after the header
  always_comb begin
    single_hit = '0;
    for (int i = 0; i < 16; i++) begin
      single_hit = single_hit | ({63'b0, single_pass[i]} << single_gid[6*i +: 6]);
    end
  end

  // finish reports
  // the round robin picks one report, and the reports of the same grant from other queues go with it
  assign finish_pick = round_robin(finish_valid, finish_pointer);
  assign finish_ack = finish_join;

  always_comb begin
    picked_finish_gid = '0;
    for (int i = 0; i < 16; i++) begin
      picked_finish_gid = picked_finish_gid | ({6{finish_pick[i]}} & finish_gid[6*i +: 6]);
    end
    for (int i = 0; i < 16; i++) begin
      finish_join[i] = finish_valid[i] & (finish_gid[6*i +: 6] == picked_finish_gid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_pointer <= '0;
      stage_finish <= 1'b0;
    end else begin
      if (|finish_valid) begin
        finish_pointer <= encode(finish_pick) + 4'd1;
      end
      stage_finish <= |finish_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_finish_gid <= picked_finish_gid;
    stage_finish_lane <= finish_join;
  end

  assign finish_select = {63'b0, stage_finish} << stage_finish_gid;

  // allocation ring
  always_comb begin
    finish_hit = stage_finish & (stage_finish_gid == head[5:0]);
    for (int i = 0; i < 16; i++) begin
      finish_hit = finish_hit | (finish_valid[i] & (finish_gid[6*i +: 6] == head[5:0]));
    end
  end

  // a finish still on its way for the last grant of the head entry must land before the entry is reused
  assign alloc_ready = head_free & ~finish_hit;
  assign alloc_gid = head[5:0];
  assign alloc_fire = alloc_valid & alloc_ready;
  assign oldest_gid = tail[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      head_free <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (alloc_fire) begin
        head <= head + 7'd1;
      end
      head_free <= alloc_fire ? ~busy[head[5:0] + 6'd1] : ~busy[head[5:0]];
      if ((tail != head) && !busy[tail[5:0]] && !(write_valid && (write_gid == tail[5:0]))) begin
        tail <= tail + 7'd1;
      end
      write_valid <= alloc_fire;
    end
  end

  // the entry is written in the cycle after the allocation
  always_comb begin
    alloc_headers = '0;
    for (int i = 0; i < 16; i++) begin
      alloc_headers = alloc_headers + 5'(alloc_mask[i]);
    end
  end

  always_ff @(posedge clk) begin
    write_gid <= head[5:0];
    write_headers <= alloc_headers;
    write_single <= alloc_headers == 5'd1;
    write_leaf <= alloc_leaf;
    write_mask <= alloc_mask;
    write_slot <= alloc_slot;
    write_predecessor <= leaf_newest[alloc_leaf];
    write_waits <= alloc_waits;
    write_reset <= group_reset;
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      write_groups[g] = |write_mask[4*g +: 4];
      write_reset_lanes[4*g +: 4] = {4{write_reset[g] | group_reset[g]}};
    end
  end

  assign write_marked = |(write_groups & (write_reset | group_reset));
  assign write_select = {63'b0, write_valid} << write_gid;

  // order between grants of a leaf
  assign alloc_waits = leaf_open[alloc_leaf] & ~(broadcast_valid & (leaf_newest[alloc_leaf] == broadcast_gid));

  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      leaf_newest[alloc_leaf] <= head[5:0];
    end
  end

  for (genvar l = 0; l < 32; l++) begin : g_leaf
    always_ff @(posedge clk) begin
      if (reset) begin
        leaf_open[l] <= 1'b0;
      end else if (alloc_fire && (alloc_leaf == 5'(l))) begin
        leaf_open[l] <= 1'b1;
      end else if (broadcast_valid && (leaf_newest[l] == broadcast_gid)) begin
        leaf_open[l] <= 1'b0;
      end
    end
  end

  // entries
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic fresh;
    logic reset_hit;
    logic loss_hit;
    logic drop_hit;
    logic fail_hit;

    assign fresh = ~discarded[e] & ~lost[e];
    assign reset_hit = |(groups[e] & group_reset);
    assign loss_hit = apply_select[e] & (apply_kind == KIND_LOSS);
    assign drop_hit = apply_select[e] & (apply_kind == KIND_DROP);
    assign fail_hit = apply_select[e] & apply_fail;

    always_ff @(posedge clk) begin
      if (reset) begin
        busy[e] <= 1'b0;
      end else if (write_select[e]) begin
        busy[e] <= 1'b1;
      end else if (retire_select[e]) begin
        busy[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_select[e]) begin
        leaf[e] <= write_leaf;
        groups[e] <= write_groups;
        predecessor[e] <= write_predecessor;
        slot[e] <= write_slot;
        pending[e] <= write_mask & ~write_reset_lanes;
        headers_left[e] <= write_headers;
        single[e] <= write_single;
        length[e] <= '0;
        discarded[e] <= write_marked;
        lost[e] <= 1'b0;
        loss_ended[e] <= write_marked;
        waiting[e] <= write_waits & ~(broadcast_valid & (write_predecessor == broadcast_gid));
      end else begin
        pending[e] <= pending[e] & ~({16{apply_select[e]}} & apply_clear) &
                      ~({16{finish_select[e]}} & stage_finish_lane) & ~reset_lanes;
        if (single_hit[e]) begin
          headers_left[e] <= '0;
        end else if (apply_select[e] && apply_header) begin
          headers_left[e] <= apply_left;
        end
        if (apply_select[e] && apply_first) begin
          length[e] <= apply_length;
        end
        if ((reset_hit || loss_hit || drop_hit) && fresh) begin
          loss_ended[e] <= 1'b1;
        end
        if ((reset_hit || loss_hit) && fresh && (headers_left[e] == 5'd0)) begin
          lost[e] <= 1'b1;
        end
        if (((reset_hit || loss_hit) && fresh && (headers_left[e] != 5'd0)) || (drop_hit && fresh) ||
            (fail_hit && !lost[e])) begin
          discarded[e] <= 1'b1;
        end
        if (broadcast_valid && (predecessor[e] == broadcast_gid)) begin
          waiting[e] <= 1'b0;
        end
      end
    end

    assign drop_vector[e] = busy[e] & (discarded[e] | lost[e]);
    // A queue holds the descriptor of a single-subcarrier grant only once its header has passed,
    // so for such a grant the queue's own head stands for the pass and the vector leaves it out.
    assign eligible_vector[e] = busy[e] & ((headers_left[e] == 5'd0) | single[e]) & ~discarded[e] & ~lost[e] &
                                ~waiting[e];
    // a grant that may send or that is dropped, for the grant that a queue sets aside
    assign ready_vector[e] = eligible_vector[e] | drop_vector[e];
    assign slot_vector[2*e +: 2] = slot[e];
    assign ready_discard[e] = busy[e] & discarded[e] & ~lost[e] & ~waiting[e] & (pending[e] == 16'd0) &
                              ~discard_flight[e];
    assign ready_lost[e] = busy[e] & lost[e] & ~waiting[e] & (pending[e] == 16'd0) & ~lost_flight[e];
  end

  // retirement of dropped grants
  // an event still queued for a dropped grant must reach it before the entry can be reused
  // A grant stays busy until the cycle after its retirement, so the searches leave out the grants
  // that they picked in the cycles before: the discard candidate, and the lost candidate, the abort
  // beat on offer and the abort beat taken. Each search then finds a new grant in every cycle, and
  // a grant passed over comes back once it is out of the pipeline.
  assign discard_flight = {63'b0, discard_found} << discard_candidate;
  assign lost_flight = ({63'b0, lost_found} << lost_candidate) | ({63'b0, abort_valid} << abort_gid) |
                       ({63'b0, abort_taken} << abort_sent_gid);
  assign discard_search = find_first(ready_discard);
  assign lost_search = find_first(ready_lost);

  always_ff @(posedge clk) begin
    if (reset) begin
      discard_found <= 1'b0;
      lost_found <= 1'b0;
    end else begin
      discard_found <= discard_search[6];
      lost_found <= lost_search[6];
    end
  end

  always_ff @(posedge clk) begin
    discard_candidate <= discard_search[5:0];
    lost_candidate <= lost_search[5:0];
  end

  assign silent_retire = discard_found & busy[discard_candidate] & ~retire_valid &
                         ~event_pending(discard_candidate, event_valid, event_gid, check_valid, check_gid,
                                        apply_valid, apply_gid);
  assign retire_any = retire_valid | silent_retire;
  assign retire_now = retire_valid ? retire_gid : discard_candidate;
  assign retire_select = {63'b0, retire_any} << retire_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_valid <= 1'b0;
      broadcast_valid <= 1'b0;
    end else begin
      abort_valid <= lost_found & busy[lost_candidate] &
                     ~event_pending(lost_candidate, event_valid, event_gid, check_valid, check_gid,
                                    apply_valid, apply_gid);
      broadcast_valid <= retire_any;
    end
  end

  always_ff @(posedge clk) begin
    abort_gid <= lost_candidate;
    abort_sent_gid <= abort_gid;
    abort_leaf <= leaf[lost_candidate];
    broadcast_gid <= retire_now;
  end

  // counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      count_sync <= 1'b0;
      count_crc <= 1'b0;
      count_leaf <= 1'b0;
      count_length <= '0;
      count_loss <= 1'b0;
      count_grant <= 1'b0;
    end else begin
      count_sync <= apply_valid & (apply_kind == KIND_SYNC);
      count_crc <= apply_valid & (apply_kind == KIND_CRC);
      count_leaf <= apply_valid & (apply_kind == KIND_LEAF);
      count_length <= (apply_valid & apply_mismatch) ? apply_count + 5'd1 : 5'd0;
      count_loss <= abort_taken | (silent_retire & loss_ended[discard_candidate]);
      count_grant <= retire_valid;
    end
  end

endmodule
