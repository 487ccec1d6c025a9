module ubd_delineator #(
  parameter int SYNC_OFFSETS = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        slot_start,
  input  logic        loss,
  input  logic [31:0] sync_word,
  input  logic [5:0]  sync_limit,
  input  logic        record_granted,
  input  logic [5:0]  record_gid,
  input  logic [4:0]  record_leaf,
  input  logic [4:0]  record_k,
  input  logic [3:0]  record_index,
  input  logic        queue_full,
  input  logic        descriptor_full,
  input  logic        event_ack,
  output logic        descriptor_push,
  output logic [5:0]  descriptor_gid,
  output logic [10:0] descriptor_length,
  output logic [4:0]  descriptor_k,
  output logic [3:0]  descriptor_index,
  output logic [4:0]  descriptor_leaf,
  output logic        word_offer,
  output logic        word_push,
  output logic [31:0] word_out,
  output logic        bound_write,
  output logic [10:0] bound_value,
  output logic        burst_end,
  output logic        single_pass,
  output logic        event_valid,
  output logic [2:0]  event_kind,
  output logic [5:0]  event_gid,
  output logic [10:0] event_length
);

  localparam int N = SYNC_OFFSETS;

  localparam logic [2:0] EVENT_PASS = 3'd0;
  localparam logic [2:0] EVENT_SYNC_ERROR = 3'd1;
  localparam logic [2:0] EVENT_CRC_ERROR = 3'd2;
  localparam logic [2:0] EVENT_LEAF_ERROR = 3'd3;
  localparam logic [2:0] EVENT_LOSS = 3'd4;
  localparam logic [2:0] EVENT_DROP = 3'd5;

  // each check bit is the parity of a fixed set of header bits, which keeps the xor trees balanced
  function automatic logic [191:0] crc_masks();
    logic [7:0]   crc;
    logic [191:0] masks;
    masks = '0;
    for (int j = 0; j < 24; j++) begin
      crc = 8'h00;
      for (int i = 23; i >= 0; i--) begin
        crc = {crc[6:0], 1'b0} ^ (((i == j) ^ crc[7]) ? 8'h07 : 8'h00);
      end
      for (int b = 0; b < 8; b++) begin
        masks[24*b+j] = crc[b];
      end
    end
    return masks;
  endfunction

  localparam logic [191:0] CRC_MASKS = crc_masks();

  // highest set bit by a tree of pairs, five levels deep
  function automatic logic [4:0] highest_position(input logic [31:0] bits);
    logic [31:0]  any;
    logic [159:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < (16 >> level); k++) begin
        index[5*k +: 5] = any[2*k+1] ? (index[10*k+5 +: 5] | 5'(1 << level)) : index[10*k +: 5];
        any[k] = any[2*k] | any[2*k+1];
      end
    end
    return index[4:0];
  endfunction

  logic           searching;
  logic           confirming;
  logic           awaiting_header;
  logic           checking;
  logic           in_payload;

  logic [30:0]    previous;
  logic [62:0]    window;
  logic [4:0]     offset;
  logic [46:0]    funnel_16;
  logic [38:0]    funnel_8;
  logic [34:0]    funnel_4;
  logic [32:0]    funnel_2;

  logic [5:0]     grant_gid;
  logic [4:0]     grant_leaf;
  logic [4:0]     grant_k;
  logic [3:0]     grant_index;
  logic           grant_single;

  logic [5:0]     slot_words;
  logic           search_active;
  logic           within_limit;
  logic           timeout;
  logic [N+30:0]  search_window;
  logic [N-1:0]   lower_equal;
  logic [N-1:0]   upper_equal;
  logic [N-1:0]   match;
  logic [31:0]    match_bits;
  logic           match_found;
  logic [4:0]     match_offset;
  logic           sync_found;
  logic [31:0]    confirm_select;

  logic           confirm_match;
  logic [7:0]     header_syndrome;
  logic           header_arrives;
  logic           crc_pass;
  logic           leaf_match;
  logic           header_open;
  logic [10:0]    header_length;

  logic [10:0]    word_index;
  logic [11:0]    next_index;
  logic           last_word;
  logic           header_pass;
  logic           payload_open;
  logic           loss_now;
  logic           burst_done;

  logic           event_push;
  logic [2:0]     push_kind;
  logic [10:0]    push_length;
  logic           push_lost;

  logic [19:0]    push_event;
  logic           head_valid;
  logic           tail_valid;
  logic           head_lost;
  logic           tail_lost;
  logic [19:0]    head_event;
  logic [19:0]    tail_event;
  logic           head_leaves;
  logic           head_turns;
  logic           kept_head_valid;
  logic           kept_tail_valid;
  logic           join_loss;
  logic           join_head;
  logic           join_tail;
  logic           fill_head;
  logic           fill_tail;

  // window and realigner
  assign window = {previous, word_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      previous <= '0;
    end else if (word_valid) begin
      previous <= word_data[30:0];
    end
  end

  assign funnel_16 = offset[4] ? window[62:16] : window[46:0];
  assign funnel_8 = offset[3] ? funnel_16[46:8] : funnel_16[38:0];
  assign funnel_4 = offset[2] ? funnel_8[38:4] : funnel_8[34:0];
  assign funnel_2 = offset[1] ? funnel_4[34:2] : funnel_4[32:0];
  assign word_out = offset[0] ? funnel_2[32:1] : funnel_2[31:0];

  // slot record
  always_ff @(posedge clk) begin
    if (slot_start) begin
      grant_gid <= record_gid;
      grant_leaf <= record_leaf;
      grant_k <= record_k;
      grant_index <= record_index;
      grant_single <= record_k == 5'd1;
    end
  end

  // sync search
  assign search_active = slot_start ? record_granted : searching;
  assign within_limit = slot_start ? (sync_limit != 6'd0) : (slot_words < sync_limit);
  assign timeout = searching & ~slot_start & (slot_words >= sync_limit);

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_words <= {5'd0, word_valid};
    end else if (searching && word_valid) begin
      slot_words <= slot_words + 6'd1;
    end
  end

  // the highest matching shift ends earliest in the stream, so it is the first copy also for a
  // sync word that equals a rotation of itself and matches again inside its two copies
  assign match_offset = highest_position(match_bits);
  assign match_found = |match_bits;
  assign sync_found = search_active & word_valid & match_found & within_limit;

  if (N == 32) begin : g_full_search
    assign search_window = window;
    assign match_bits = match;
  end else begin : g_half_search
    logic           upper_half;
    logic           rotation;
    logic [15:N-16] lower_above;

    // Successive valid words compare alternate halves of the shifts, except that the word after
    // a match compares the same half again, which makes it the confirmation of that match.
    // A sync word equal to itself rotated by 16 bits also matches inside its two copies, where a
    // half search could take such a match for the first copy. With such a word every word
    // compares the lower half. A shift from N to 31 then matches when its earlier 16 bits matched
    // as a lower half in the previous word and its later 16 bits match as an upper half in this
    // word, since both halves of the sync word are equal.
    assign rotation = sync_word[31:16] == sync_word[15:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        upper_half <= 1'b0;
      end else if (word_valid) begin
        upper_half <= ~rotation & (upper_half ^ ~sync_found);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lower_above <= '0;
      end else if (word_valid) begin
        lower_above <= lower_equal[15:N-16] & {(32-N){rotation & ~upper_half}};
      end
    end

    assign search_window = upper_half ? window[62:32-N] : window[N+30:0];

    for (genvar d = 0; d < 32; d++) begin : g_shift
      logic lower_bit;
      logic upper_bit;
      if (d < N) begin : g_lower_compared
        assign lower_bit = match[d];
      end else begin : g_lower_completed
        assign lower_bit = upper_equal[d-16] & lower_above[d-16];
      end
      if (d >= 32 - N) begin : g_upper_compared
        assign upper_bit = match[d-32+N];
      end else begin : g_upper_none
        assign upper_bit = 1'b0;
      end
      assign match_bits[d] = upper_half ? upper_bit : lower_bit;
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_compare
    assign lower_equal[i] = search_window[i+15:i] == sync_word[15:0];
    assign upper_equal[i] = search_window[i+31:i+16] == sync_word[31:16];
    assign match[i] = lower_equal[i] & upper_equal[i];
  end

  always_ff @(posedge clk) begin
    if (sync_found) begin
      offset <= match_offset;
    end
  end

  // confirmation and header check
  assign confirm_select = 32'd1 << offset;
  assign confirm_match = |(match_bits & confirm_select);
  assign header_arrives = word_valid & ~slot_start & (awaiting_header | (confirming & ~confirm_match));

  for (genvar b = 0; b < 8; b++) begin : g_syndrome
    assign header_syndrome[b] = ^(word_out[31:8] & CRC_MASKS[24*b +: 24]) ^ word_out[b];
  end

  always_ff @(posedge clk) begin
    if (word_valid && (confirming || awaiting_header)) begin
      crc_pass <= (header_syndrome == 8'h00) & (word_out[26:16] != 11'd0);
      leaf_match <= word_out[31:27] == grant_leaf;
      header_length <= word_out[26:16];
      header_open <= (header_syndrome == 8'h00) & (word_out[26:16] != 11'd0) & (word_out[31:27] == grant_leaf) &
                     ({7'd0, grant_index} < word_out[26:16]);
    end
  end


  // payload
  assign header_pass = crc_pass & leaf_match;
  assign descriptor_push = checking & header_pass & ~descriptor_full;

  // The pass of a single-subcarrier grant goes to the grant table directly and never queues, so a
  // loss of that burst takes an entry of its own.
  assign single_pass = descriptor_push & grant_single;

  // the first payload word may arrive in the checking cycle, so the header's verdict for it is
  // registered with the header
  assign payload_open = in_payload | (checking & header_open & ~descriptor_full);
  assign loss_now = payload_open & (slot_start | loss | (word_valid & queue_full));
  assign word_offer = payload_open & word_valid & ~slot_start & ~loss;
  assign word_push = word_offer & ~queue_full;
  assign next_index = {1'b0, word_index} + {7'd0, grant_k};
  assign last_word = next_index >= {1'b0, header_length};
  assign burst_done = word_push & last_word;

  always_ff @(posedge clk) begin
    if (word_valid && (confirming || awaiting_header)) begin
      word_index <= {7'd0, grant_index};
    end else if (word_push) begin
      word_index <= next_index[10:0];
    end
  end

  assign descriptor_gid = grant_gid;
  assign descriptor_length = header_length;
  assign descriptor_k = grant_k;
  assign descriptor_index = grant_index;
  assign descriptor_leaf = grant_leaf;

  // the bound follows the loss by one cycle, and word_index holds until then
  always_ff @(posedge clk) begin
    if (reset) begin
      bound_write <= 1'b0;
    end else begin
      bound_write <= loss_now;
    end
  end

  assign bound_value = word_index;

  // end of the burst, or of a burst without payload at its push
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_end <= 1'b0;
    end else begin
      burst_end <= burst_done | loss_now | (descriptor_push & ~payload_open);
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (reset) begin
      searching <= 1'b0;
      confirming <= 1'b0;
      awaiting_header <= 1'b0;
      checking <= 1'b0;
      in_payload <= 1'b0;
    end else if (slot_start) begin
      searching <= record_granted & ~sync_found;
      confirming <= sync_found;
      awaiting_header <= 1'b0;
      checking <= 1'b0;
      in_payload <= 1'b0;
    end else begin
      searching <= searching & ~timeout & ~sync_found;
      confirming <= sync_found | (confirming & ~word_valid);
      awaiting_header <= (confirming & word_valid & confirm_match) | (awaiting_header & ~word_valid);
      checking <= header_arrives;
      in_payload <= payload_open & ~loss_now & ~burst_done;
    end
  end

  // events
  always_comb begin
    event_push = 1'b0;
    push_kind = EVENT_SYNC_ERROR;
    push_length = header_length;
    push_lost = 1'b0;
    if (timeout || (slot_start && (searching || confirming || awaiting_header))) begin
      event_push = 1'b1;
      push_length = 11'd0;
    end else if (checking) begin
      event_push = 1'b1;
      if (!crc_pass) begin
        push_kind = EVENT_CRC_ERROR;
      end else if (!leaf_match) begin
        push_kind = EVENT_LEAF_ERROR;
      end else if (descriptor_full) begin
        push_kind = EVENT_DROP;
      end else if (grant_single) begin
        event_push = loss_now;
        push_kind = EVENT_LOSS;
      end else begin
        push_kind = EVENT_PASS;
        push_lost = loss_now;
      end
    end else if (loss_now) begin
      event_push = 1'b1;
      push_kind = EVENT_LOSS;
    end
  end

  // two-entry event queue
  assign push_event = {push_kind, grant_gid, push_length};
  assign head_leaves = event_ack & ~head_lost;
  assign head_turns = event_ack & head_lost;
  assign kept_head_valid = head_leaves ? tail_valid : head_valid;
  assign kept_tail_valid = tail_valid & ~head_leaves;

  // a pass of this burst that is still queued takes the loss along, so each grant needs one entry
  assign join_loss = event_push & (push_kind == EVENT_LOSS) & kept_head_valid & ~grant_single;
  assign join_head = join_loss & ~kept_tail_valid;
  assign join_tail = join_loss & kept_tail_valid;
  assign fill_head = event_push & ~join_loss & ~kept_head_valid;
  assign fill_tail = event_push & ~join_loss & kept_head_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_lost <= 1'b0;
      tail_lost <= 1'b0;
    end else begin
      head_valid <= kept_head_valid | fill_head;
      tail_valid <= kept_tail_valid | fill_tail;
      if (fill_head) begin
        head_lost <= push_lost;
      end else if (head_leaves) begin
        head_lost <= (tail_lost & tail_valid) | join_head;
      end else begin
        head_lost <= (head_lost & ~head_turns) | join_head;
      end
      if (fill_tail) begin
        tail_lost <= push_lost;
      end else begin
        tail_lost <= (tail_lost & kept_tail_valid) | join_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_head) begin
      head_event <= push_event;
    end else if (head_leaves) begin
      head_event <= tail_event;
    end else if (head_turns) begin
      head_event[19:17] <= EVENT_LOSS;
    end
    if (fill_tail) begin
      tail_event <= push_event;
    end
  end

  assign event_valid = head_valid;
  assign event_kind = head_event[19:17];
  assign event_gid = head_event[16:11];
  assign event_length = head_event[10:0];

endmodule
