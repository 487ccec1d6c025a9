module ubd_queue (
    input  logic        clk,
    input  logic        reset,
    input  logic        descriptor_push,
    input  logic [5:0]  descriptor_gid,
    input  logic [10:0] descriptor_length,
    input  logic [4:0]  descriptor_k,
    input  logic [3:0]  descriptor_index,
    input  logic [4:0]  descriptor_leaf,
    input  logic        word_offer,
    input  logic        word_push,
    input  logic [31:0] word_in,
    input  logic        bound_write,
    input  logic [10:0] bound_value,
    input  logic        burst_end,
    input  logic        write_turn,
    input  logic        write_turn_next,
    input  logic        read_grant,
    input  logic [63:0] read_data,
    input  logic [15:0] row_loaded,
    input  logic [15:0] row_sending,
    input  logic [63:0] drop_vector,
    input  logic [63:0] eligible_vector,
    input  logic [63:0] ready_vector,
    input  logic        retire_valid,
    input  logic [5:0]  retire_gid,
    input  logic        finish_ack,
    output logic        queue_full,
    output logic        descriptor_full,
    output logic        write_request,
    output logic [5:0]  write_address,
    output logic [63:0] write_data,
    output logic        read_request,
    output logic [5:0]  read_address,
    output logic [7:0]  stored_words,
    output logic [1:0]  lane_write,
    output logic [3:0]  lane_index0,
    output logic [3:0]  lane_index1,
    output logic [3:0]  lane_tag0,
    output logic [3:0]  lane_tag1,
    output logic [31:0] lane_data0,
    output logic [31:0] lane_data1,
    output logic        row_clear,
    output logic        row_active,
    output logic        row_held,
    output logic        row_starting,
    output logic        row_close_stored,
    output logic        row_close_waiting,
    output logic        row_eligible,
    output logic [5:0]  row_gid,
    output logic        row_leader,
    output logic [4:0]  row_leaf,
    output logic [10:0] row_length,
    output logic [4:0]  row_k,
    output logic [7:0]  row_next_beat,
    output logic        row_urgent,
    output logic        row_finished,
    output logic [7:0]  row_start_beat,
    output logic        finish_valid,
    output logic [5:0]  finish_gid
);

    // descriptor fifo, head in entry 0
    logic [2:0]       descriptor_count;
    logic [3:0][5:0]  entry_gid;
    logic [3:0][10:0] entry_length;
    logic [3:0][4:0]  entry_k;
    logic [3:0][3:0]  entry_index;
    logic [3:0][4:0]  entry_leaf;
    logic [3:0][10:0] entry_bound;
    logic [2:1][7:0]  entry_words;

    // word store
    logic [1:0]       prefetch_count;
    logic [1:0][31:0] prefetch;
    logic             prefetch_head;
    logic [31:0]      prefetch_front;
    logic             read_pending;
    logic [5:0]       bank_head;
    logic [5:0]       bank_tail;
    logic [6:0]       bank_count;
    logic [1:0]       staging_count;
    logic [1:0]       staging_head;
    logic [2:0][31:0] staging;

    // drop of a discarded head's stored words
    logic [7:0]       newest_words;
    logic             newest_closed;
    logic             purge_done;
    logic [7:0]       head_words;
    logic [7:0]       urgent_level;
    logic [7:0]       head_words_next;
    logic [7:0]       reload_words;
    logic             kept_head;
    logic [7:0]       rest;
    logic [7:0]       left;
    logic             beyond;
    logic [6:0]       bank_base;
    logic [5:0]       head_step;
    logic             head_open;
    logic             purging;
    logic             purge_jump;
    logic             drop_first;
    logic             drop_second;
    logic             drop_finished;

    // parked grant
    logic             park_valid;
    logic             park_swapped;
    logic             park_ready;
    logic [5:0]       park_gid;
    logic [10:0]      park_length;
    logic [4:0]       park_k;
    logic [3:0]       park_index;
    logic [4:0]       park_leaf;
    logic [10:0]      park_bound;
    logic [7:0]       park_words;
    logic [11:0]      park_position;
    logic signed [12:0] park_gap;
    logic             park_newest;
    logic             park_bound_write;
    logic [10:0]      park_bound_now;
    logic signed [12:0] park_gap_now;
    logic signed [12:0] gap_after0;
    logic [5:0]       park_base;
    logic [6:0]       park_entries;
    logic             protect;
    logic             serving;
    logic [1:0]       aside_count;
    logic             aside_head;
    logic [31:0]      aside_front;
    logic [1:0][31:0] aside;
    logic             bank_full;

    logic             waiting_head;
    logic             boundary;
    logic             yielding;
    logic             blocked;
    logic             hold;
    logic             park;
    logic             pad_write;
    logic             park_free;
    logic             drop_release;
    logic             release_free;
    logic             exchange;
    logic             take_now;
    logic             take_at_pop;
    logic             take_pop;
    logic             take;
    logic             from_park;
    logic             stream_in;
    logic             stream_out;
    logic             quiet;
    logic             alone;
    logic             read_wanted;
    logic             write_here;
    logic [6:0]       bank_count_following;
    logic             dropped_following;
    logic             blocked_following;

    // lane writer
    logic [11:0]        position;
    logic signed [12:0] gap;
    logic               finish_sent;

    logic        live;
    logic        head_present;
    logic        head_valid;
    logic [5:0]  head_gid;
    logic [10:0] head_length;
    logic [4:0]  head_k;
    logic        pop;
    logic        dropped;
    logic        present_following;
    logic        reload;

    logic [11:0] position1;
    logic [11:0] position2;
    logic [5:0]  double_k;
    logic signed [12:0] gap1;
    logic signed [12:0] gap2;
    logic        exists0;
    logic        exists1;
    logic        exists2;
    logic [3:0]  lane0;
    logic [3:0]  lane1;
    logic        stored_any;
    logic        stored_pair;
    logic        arriving_first;
    logic        arriving_second;
    logic        free0;
    logic        free1;
    logic        go0;
    logic        go1;

    logic        open;
    logic        staging_ready;
    logic        through;
    logic        take0_stored;
    logic        take1_stored;
    logic        take0_waiting;
    logic        take1_waiting;
    logic        take0_arriving;
    logic        take1_arriving;
    logic        take0;
    logic        take1;
    logic [1:0]  consumed;

    logic [2:0]       option_accept;
    logic [2:0][1:0]  option_prefetch;
    logic [2:0][1:0]  option_staging_used;
    logic [2:0][1:0]  option_refilled;
    logic [2:0]       option_write;
    logic             accept;
    logic             read_next;
    logic [1:0]       prefetch_after;
    logic [1:0]       staging_used;
    logic [1:0]       refilled;
    logic             pair_written;
    logic             word_kept;
    logic [1:0]       staging_shift;
    logic [1:0]       staging_tail;
    logic [1:0]       staging_second;
    logic [1:0]       staging_count_next;
    logic [6:0]       bank_count_next;
    logic [31:0]      staging_first_word;
    logic [31:0]      staging_second_word;
    logic [31:0]      prefetch_first_word;
    logic [31:0]      prefetch_second_word;
    logic             front_load;
    logic             head_writing;
    logic             read_ahead;

    logic        push;
    logic [2:0]  push_slot;
    logic [2:0]  newest;
    logic        bound_head;
    logic [10:0] next_bound;
    logic [3:0]  next_index;
    logic [3:0]  next_pad;
    logic [12:0] bound_change;

    assign live = ~reset;

    // head descriptor
    // The writer, the pop and the drop ignore reset, which arrives late through its fan-out:
    // every register they move is reset or reloaded before it is used again, and the lane
    // buffers clear the row's entries and ignore its writes during the reset.
    assign head_valid = live & head_present;
    assign head_gid = entry_gid[0];
    assign head_length = entry_length[0];
    assign head_k = entry_k[0];
    // The head leaves the fifo at its retirement, or as a dropped head that a ready parked grant
    // replaces (see the parked grant).
    assign pop = head_present & retire_valid & (retire_gid == head_gid) | drop_release;

    // next two words of the head
    assign position1 = position + 12'(head_k);
    assign double_k = {head_k, 1'b0};
    assign position2 = position + 12'(double_k);
    assign gap1 = gap - $signed(13'(head_k));
    assign gap2 = gap - $signed(13'(double_k));
    assign exists2 = gap2 > 13'sd0;
    assign lane0 = position[3:0];
    assign free0 = ~row_loaded[lane0] | row_sending[lane0];
    assign free1 = ~row_loaded[lane1] | row_sending[lane1];

    // two words written in one cycle must lie in lanes that differ modulo 4, because the lane
    // buffers take them from one bus for each lane number modulo 4, so a row whose k is a multiple
    // of 4 writes one word a cycle
    assign go0 = head_present & exists0 & (dropped ? drop_first : free0 & ~hold);
    assign go1 = exists1 & (dropped | (free1 & (head_k[1:0] != 2'd0)));

    // staging and arriving words are candidates only behind an empty bank half, and a full
    // staging register waits for its bank turn instead so that the arriving word finds room
    assign open = bank_count == 7'(read_pending);
    assign staging_ready = open & ~((staging_count == 2'd3) & write_turn);
    assign through = (prefetch_count == 2'd0) & ~read_pending & (staging_count == 2'd0);

    assign take0_stored = go0 & stored_any;
    assign take1_stored = take0_stored & go1 & drop_second & stored_pair;
    assign take0_waiting = go0 & arriving_first;
    assign take1_waiting = go0 & go1 & drop_second & arriving_second;
    // a row that can take the arriving word has an empty staging buffer, so the offer stands for
    // the push here, without the full flag's round trip through the delineator
    assign take0_arriving = take0_waiting & word_offer;
    assign take1_arriving = take1_waiting & word_offer;
    assign take0 = take0_stored | take0_arriving;
    assign take1 = take1_stored | take1_arriving;
    assign consumed = take1_stored ? 2'd2 : 2'(take0_stored);

    // lane writes
    assign lane_write = {take1, take0} & {2{~dropped}};

    assign lane_index0 = lane0;
    assign lane_index1 = lane1;
    assign lane_tag0 = position[7:4];
    assign lane_tag1 = position1[7:4];

    // oldest staging and prefetch words
    assign staging_second = staging_head == 2'd2 ? 2'd0 : staging_head + 2'd1;
    assign staging_first_word = staging[staging_head];
    assign staging_second_word = staging[staging_second];
    assign prefetch_first_word = prefetch_count == 2'd3 ? prefetch_front : prefetch[prefetch_head];
    assign prefetch_second_word = prefetch_count == 2'd3 ? prefetch[0] : prefetch[1];

    always_comb begin
        if (through) begin
            lane_data0 = word_in;
        end else if (prefetch_count != 2'd0) begin
            lane_data0 = prefetch_first_word;
        end else if (read_pending) begin
            lane_data0 = read_data[31:0];
        end else begin
            lane_data0 = staging_first_word;
        end
    end

    always_comb begin
        if (prefetch_count != 2'd0) begin
            lane_data1 = prefetch_second_word;
        end else if (read_pending) begin
            lane_data1 = read_data[63:32];
        end else if (staging_count[1]) begin
            lane_data1 = staging_second_word;
        end else begin
            lane_data1 = word_in;
        end
    end

    // row state
    // a head that leaves the row without retiring drops out of its grant's membership at once, since
    // a wide head exchanged out stays with its grant on the other rows
    assign row_active = head_valid & ~pop & ~park & ~exchange;
    assign row_held = head_valid & ~park & ~exchange;
    assign row_gid = head_gid;
    assign row_leader = entry_index[0] == 4'd0;
    assign row_leaf = entry_leaf[0];
    assign row_length = head_length;
    assign row_k = head_k;
    assign row_clear = reset | dropped;

    // The head has at least the row's share of a beat stored behind the row. A row writes at most
    // one word a cycle where k is a multiple of 4, and the two rows of a bank share its read port,
    // so such a row that waits behind an unsent beat falls behind its arriving words; its grant's
    // beats then go first. The share is 16 words over k, rounded up to a power of two.
    always_comb begin
        if (head_k[4]) begin
            urgent_level = 8'd1;
        end else if (head_k[3]) begin
            urgent_level = 8'd2;
        end else if (head_k[2]) begin
            urgent_level = 8'd4;
        end else if (head_k[1]) begin
            urgent_level = 8'd8;
        end else begin
            urgent_level = 8'd16;
        end
    end

    assign row_urgent = head_present & (head_words >= urgent_level);

    // a single-subcarrier grant pushed into an empty fifo needs no idle cycle, since no other row
    // shares its grant
    assign row_starting = live & descriptor_push & (descriptor_count == 3'd0) & (descriptor_k == 5'd1) & ~release_free;

    // a grant cut short by a loss never reports its row finished
    // A wide head held back by a parked grant reports its first beat, so that its grant sends no
    // beat before the row takes part: the row's beat count restarts when the head is exchanged out.
    always_comb begin
        row_next_beat = 8'd0;
        row_finished = 1'b0;
        if (row_active && !blocked) begin
            if (take1) begin
                row_next_beat = position2[11:4];
                row_finished = ~exists2;
            end else if (take0) begin
                row_next_beat = position1[11:4];
                row_finished = ~exists1;
            end else begin
                row_next_beat = position[11:4];
                row_finished = ~exists0;
            end
            if (entry_bound[0] != head_length) begin
                row_finished = 1'b0;
            end
        end
    end

    assign finish_valid = head_valid & (dropped ? drop_finished : ~exists0) & ~finish_sent;
    assign finish_gid = head_gid;

    always_ff @(posedge clk) begin
        if (reset || pop || park || exchange) begin
            finish_sent <= 1'b0;
        end else if (finish_valid && finish_ack) begin
            finish_sent <= 1'b1;
        end
    end

    // outcome of taking 0, 1 or 2 stored words
    // Read data is kept when the prefetch register empties, or when the only word left is a word of
    // the head at the head slot, which moves to the front: a single word that the row does not take,
    // or the last of three. A row that waits for its lanes thus holds two or three words of its next
    // beat. Other read data is dropped and read again. Only a head that writes lane words keeps a
    // front word, which is then its own. The aside register takes all three words at a park, an
    // exchange or a release.
    assign head_writing = head_present & exists0 & ~hold & ~dropped;

    always_comb begin
        for (int taken = 0; taken < 3; taken++) begin
            option_accept[taken] = read_pending & ((2'(taken) >= prefetch_count)
                                                 | (head_writing & (prefetch_count == 2'(taken) + 2'd1)
                                                    & (prefetch_count != 2'd2) & ((prefetch_count == 2'd1) | exists2)));
            if (prefetch_count != 2'd0) begin
                option_prefetch[taken] = prefetch_count - 2'(taken) + (option_accept[taken] ? 2'd2 : 2'd0);
            end else if (read_pending) begin
                option_prefetch[taken] = 2'd2 - 2'(taken);
            end else begin
                option_prefetch[taken] = 2'd0;
            end
            option_staging_used[taken] = (prefetch_count == 2'd0 && !read_pending && staging_ready) ? 2'(taken) : 2'd0;

            // staging words move up into an emptied prefetch register once the bank half is
            // empty, so that they skip the round trip through the bank
            option_refilled[taken] = 2'd0;
            if (open && !read_pending && option_prefetch[taken] == 2'd0 && option_staging_used[taken] == 2'd0 &&
                !hold && !serving && !park_free) begin
                option_refilled[taken] = staging_count[1] ? 2'd2 : staging_count;
            end
            option_write[taken] = (staging_count[1] | pad_write) & (option_staging_used[taken] == 2'd0)
                                & (option_refilled[taken] == 2'd0) & ~bank_full;
        end
    end

    assign accept = option_accept[consumed];
    assign prefetch_after = option_prefetch[consumed];
    assign staging_used = option_staging_used[consumed];
    assign refilled = option_refilled[consumed];

    // bank reads
    // A second read may follow at once when the data in flight lands in an empty prefetch register.
    // A head that writes lane words reads with two or three prefetch words too, since its row may
    // free its lanes in the cycle in which the data lands. A head that writes no lane word reads
    // nothing while it holds one prefetch word, since that data would not be kept.
    assign read_next = read_pending & (prefetch_count == 2'd0);
    assign read_ahead = prefetch_count[1] & head_writing;
    assign read_wanted = live & ~purging & (~prefetch_count[1] | read_ahead) & (~read_pending | read_next)
                       & ((prefetch_count != 2'd1) | head_writing) & (bank_count > 7'(read_next));
    assign read_request = read_wanted & ~quiet;
    assign read_address = bank_head + 6'(read_next);

    // words held behind the row, for the bank's read port
    assign stored_words = 8'(prefetch_count) + {bank_count, 1'b0} + 8'(staging_count);

    always_ff @(posedge clk) begin
        if (reset || park) begin
            prefetch_count <= 2'd0;
        end else if (stream_in || stream_out) begin
            prefetch_count <= aside_count;
        end else begin
            prefetch_count <= prefetch_after | refilled;
        end
    end

    // prefetch slots
    always_ff @(posedge clk) begin
        if (stream_in || stream_out) begin
            prefetch <= aside;
        end else if (accept || refilled != 2'd0) begin
            prefetch[0] <= read_pending ? read_data[31:0] : staging_first_word;
            prefetch[1] <= read_pending ? read_data[63:32] : staging_second_word;
        end
    end

    // Three words lie in the front register and slots 0 and 1, in that order, with the head at
    // slot 1, which is the word left once the row takes two.
    assign front_load = accept & (prefetch_count > 2'(consumed));

    always_ff @(posedge clk) begin
        if (stream_in || stream_out) begin
            prefetch_front <= aside_front;
        end else if (front_load) begin
            prefetch_front <= prefetch[prefetch_head];
        end
    end

    always_ff @(posedge clk) begin
        if (stream_in || stream_out) begin
            prefetch_head <= aside_head;
        end else if (accept) begin
            prefetch_head <= front_load | (consumed > prefetch_count);
        end else if (refilled != 2'd0) begin
            prefetch_head <= 1'b0;
        end else if (take0_stored) begin
            prefetch_head <= (prefetch_count != 2'd3) | take1_stored;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_grant;
        end
    end

    // staging slots and bank writes
    // the full flag depends on registers only, because it returns to the delineator in the
    // cut-through cycle
    assign write_request = option_write[consumed];
    assign write_address = bank_tail;
    assign write_data = {staging_second_word, staging_first_word};
    assign pair_written = write_turn & write_request;
    assign word_kept = word_push & ~take0_arriving & ~take1_arriving;
    assign staging_shift = pair_written ? (pad_write ? 2'd1 : 2'd2) : (staging_used | refilled);
    assign staging_tail = 2'((3'(staging_head) + 3'(staging_count)) % 3'd3);
    assign staging_count_next = staging_count - staging_shift + 2'(word_kept);
    assign write_here = pair_written & ~serving;
    assign bank_count_next = bank_base + 7'(write_here) - 7'(accept);

    assign queue_full = (staging_count == 2'd3) & ~(write_turn & ~bank_full);

    always_ff @(posedge clk) begin
        if (reset) begin
            staging_count <= 2'd0;
            staging_head <= 2'd0;
        end else begin
            staging_count <= staging_count_next;
            staging_head <= 2'((3'(staging_head) + 3'(staging_shift)) % 3'd3);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            if (word_kept && staging_tail == 2'(i)) begin
                staging[i] <= word_in;
            end
        end
    end

    // bank half pointers
    // A parked grant without bank entries is released at the current bank head, since its park's
    // base is stale once later grants have read entries.
    always_ff @(posedge clk) begin
        if (reset) begin
            bank_head <= 6'd0;
            bank_tail <= 6'd0;
            bank_count <= 7'd0;
        end else begin
            if (park) begin
                bank_head <= bank_tail + 6'(pair_written);
            end else if (stream_out || (stream_in && protect)) begin
                bank_head <= park_base;
            end else begin
                bank_head <= purge_jump && beyond ? bank_tail : bank_head + head_step;
            end
            bank_tail <= bank_tail + 6'(pair_written);
            bank_count <= bank_count_following;
        end
    end

    assign bank_count_following = park ? 7'd0
                                : stream_in || stream_out ? park_entries + 7'(serving & pair_written) : bank_count_next;

    // The writes stop when every entry from the oldest one in use to the tail holds words. The parked
    // region and the entries consumed past it stay in use until the parked grant has been served.
    // While it is parked, the oldest entry is the region's base. While it is served, every entry
    // from the bank head to the tail is in use, and head and tail meet in an empty bank half only
    // when the region has been read, no entry was consumed past it and the later stream, held in
    // the region's registers, has no entry.
    assign bank_full = serving ? (bank_tail == bank_head)
                               & ((bank_count != 7'd0) | (park_entries != 7'd0) | (park_base != bank_head))
                     : protect ? bank_tail == park_base
                     : bank_count[6];

    // descriptor fifo and loss bound
    assign descriptor_full = descriptor_count[2];
    assign take_pop = pop & take_at_pop;
    assign push = live & descriptor_push;
    assign push_slot = descriptor_count - 3'(pop & ~take_at_pop) - 3'(park) + 3'(release_free);
    assign newest = descriptor_count - 3'd1 - 3'(pop & ~take_at_pop) - 3'(park);

    always_ff @(posedge clk) begin
        if (reset) begin
            descriptor_count <= 3'd0;
        end else begin
            descriptor_count <= push_slot + 3'(push);
        end
    end

    // a head is present while the count is not zero, registered beside it
    always_ff @(posedge clk) begin
        head_present <= present_following;
    end

    // An empty fifo takes the delineator's descriptor into entry 0 before the push as well, so
    // that the age order and the grant's k are registered for a head that starts in the next cycle.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (take && i == 0) begin
                entry_gid[i] <= park_gid;
                entry_length[i] <= park_length;
                entry_k[i] <= park_k;
                entry_index[i] <= park_index;
                entry_leaf[i] <= park_leaf;
                entry_bound[i] <= park_bound;
            end else if ((push || i == 0) && push_slot == 3'(i)) begin
                entry_gid[i] <= descriptor_gid;
                entry_length[i] <= descriptor_length;
                entry_k[i] <= descriptor_k;
                entry_index[i] <= descriptor_index;
                entry_leaf[i] <= descriptor_leaf;
                entry_bound[i] <= descriptor_length;
            end else if (((pop && !take_at_pop) || park) && i < 3) begin
                entry_gid[i] <= entry_gid[i + 1];
                entry_length[i] <= entry_length[i + 1];
                entry_k[i] <= entry_k[i + 1];
                entry_index[i] <= entry_index[i + 1];
                entry_leaf[i] <= entry_leaf[i + 1];
                entry_bound[i] <= entry_bound[i + 1];
            end
            if (bound_write && descriptor_count != 3'd0 && newest == 3'(i) && !park_newest) begin
                entry_bound[i] <= bound_value;
            end
        end
    end

    // stored words of the grants behind the head
    // The newest grant counts its words from its push; a grant behind the head takes no word, so
    // each word that arrives is stored. When a later grant is pushed, the count moves into the
    // newest grant's entry, where it shifts with the fifo.
    always_ff @(posedge clk) begin
        if (push) begin
            newest_words <= 8'(word_push);
        end else begin
            newest_words <= newest_words + 8'(word_push);
        end
    end

    always_ff @(posedge clk) begin
        if (push && push_slot == 3'd2) begin
            entry_words[1] <= newest_words;
        end else if ((pop && !take_at_pop) || park) begin
            entry_words[1] <= entry_words[2];
        end
        if (push && push_slot == 3'd3) begin
            entry_words[2] <= newest_words;
        end
    end

    // the newest burst has ended, so no later word belongs to it
    always_ff @(posedge clk) begin
        if (reset) begin
            newest_closed <= 1'b1;
        end else if (push) begin
            newest_closed <= 1'b0;
        end else if (burst_end) begin
            newest_closed <= 1'b1;
        end
    end

    // parked grant
    // A single-subcarrier head that waits for an earlier grant of its leaf writes no lane word, so
    // that its row stays free. Once all the stored words are its own and its burst has ended, it
    // leaves the fifo: its prefetch words move aside, an odd last word goes to the bank with a pad,
    // and its bank entries stay in place as its region. Later single-subcarrier grants then pass it.
    // A wide head waits, so that wide grants start in walk order on every row.
    // A single head that passed the parked grant stops at its next beat boundary once the parked
    // grant is ready, and is exchanged for it when its row has sent every word. It keeps its writer
    // position aside and goes on from there when it returns.
    assign waiting_head = head_present & (head_k == 5'd1) & ~row_eligible & ~dropped;
    assign blocked = park_valid & head_present & (head_k != 5'd1) & ~dropped;
    assign boundary = (position[3:0] == 4'd0) | (position == 12'(4'd0 - head_length[3:0]));
    assign yielding = park_valid & ~park_swapped & park_ready & ~serving & head_present & (head_k == 5'd1)
                    & ~dropped & exists0 & boundary;
    assign hold = waiting_head | blocked | yielding;

    assign park = live & ~park_valid & ~serving & waiting_head & alone & ~read_pending & ~read_wanted & ~bound_write
                & ~descriptor_push & ((descriptor_count != 3'd1) | newest_closed)
                & ((staging_count == 2'd0) | ((staging_count == 2'd1) & write_turn & ~bank_full));
    assign pad_write = park & (staging_count == 2'd1);

    // Release of a ready parked grant: into an empty fifo, in place of a head that retires, or in
    // exchange for a head that cannot start or has stopped for it, which then waits aside and
    // returns when the parked grant retires. A head exchanged while its burst is open counts its
    // later words and takes its bound aside. The parked grant's region and words become the queue's
    // stream, and the later stream is kept aside meanwhile. While it is ready, a head that has taken
    // its last word, or a dropped head that has finished, reads no more, so that no read is in
    // flight when that head leaves.
    // A dropped head is never exchanged, and it may retire only after the parked grant: when it is a
    // later grant of the parked grant's leaf, or when its leaf's earlier grant or its own share on
    // another row waits behind such a grant. Once it has discarded its words and reported its
    // finish, it holds nothing, so it leaves the fifo as at its retirement and the parked grant takes
    // its place. Its retirement then finds no head of its gid.
    assign park_free = park_valid & ~park_swapped & park_ready & ~serving & ~read_pending;
    assign release_free = park_free & (descriptor_count == 3'd0);
    assign drop_release = park_free & dropped & finish_sent;
    assign exchange = park_free & head_present & hold & ~read_wanted & (~yielding | (row_loaded == 16'd0));
    assign take_now = release_free | exchange;
    assign take_at_pop = park_valid & (park_swapped ? serving : park_free);
    assign take = take_now | take_pop;
    assign from_park = take_now | take_at_pop;
    assign stream_in = take_now | (take_pop & ~park_swapped);
    assign stream_out = serving & pop;
    assign quiet = park_valid & ~park_swapped & park_ready & ~serving & head_present & (~exists0 | dropped & drop_finished);

    assign park_bound_write = bound_write & park_newest;
    assign park_bound_now = park_bound_write ? bound_value : park_bound;
    assign park_gap_now = park_gap + (park_bound_write ? $signed(13'(bound_value) - 13'(park_bound)) : 13'sd0);
    assign row_start_beat = from_park && park_k == 5'd1 ? park_position[11:4] : 8'd0;

    always_ff @(posedge clk) begin
        if (reset || push) begin
            park_newest <= 1'b0;
        end else if (exchange) begin
            park_newest <= descriptor_count == 3'd1;
        end else if (take) begin
            park_newest <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            park_valid <= 1'b0;
            park_swapped <= 1'b0;
            serving <= 1'b0;
            protect <= 1'b0;
        end else begin
            if (park || exchange) begin
                park_valid <= 1'b1;
                park_swapped <= exchange;
            end else if (take) begin
                park_valid <= 1'b0;
                park_swapped <= 1'b0;
            end
            if (stream_in) begin
                serving <= 1'b1;
            end else if (stream_out) begin
                serving <= 1'b0;
            end
            if (park) begin
                protect <= bank_count + 7'(pair_written) != 7'd0;
            end else if (stream_in) begin
                protect <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        // the parked grant's flag reads its own gid, so it is clear in the cycle after the park
        park_ready <= ~park & ~exchange & ready_vector[park_gid];
        if (park || exchange) begin
            park_gid <= head_gid;
            park_length <= head_length;
            park_k <= head_k;
            park_index <= entry_index[0];
            park_leaf <= entry_leaf[0];
            park_bound <= bound_head ? bound_value : entry_bound[0];
            park_words <= head_words + 8'(word_kept & (descriptor_count == 3'd1) & ~push);
            park_position <= position;
            park_gap <= gap_after0;
        end else begin
            if (park_bound_write) begin
                park_bound <= bound_value;
                park_gap <= park_gap_now;
            end
            if (park_newest && !push) begin
                park_words <= park_words + 8'(word_kept);
            end
        end
        // At the release the region's base and entries take the stream's bank head and count, so
        // that they hold the later stream while the parked grant is served, and give them back when
        // the released grant retires.
        if (park || stream_in) begin
            park_base <= bank_head;
            park_entries <= bank_count_next;
        end else if (serving) begin
            park_entries <= park_entries + 7'(pair_written);
        end
    end

    always_ff @(posedge clk) begin
        if (reset || stream_out) begin
            aside_count <= 2'd0;
        end else if (park || stream_in) begin
            aside_count <= prefetch_count;
        end
    end

    always_ff @(posedge clk) begin
        if (park || stream_in) begin
            aside <= prefetch;
            aside_head <= prefetch_head;
            aside_front <= prefetch_front;
        end
    end

    // drop of a discarded head
    // The drop issues no bank read until its jump. It discards the prefetch words and the read in
    // flight, and then, with both empty, it moves the bank head in one cycle past every bank entry
    // that holds only its words, taking no word in that cycle. The lane writer discards the rest
    // (a bank entry shared with the next grant, staging words, words still arriving) at up to
    // two a cycle. The writer's gap is not used for a dropped head after the jump.
    assign head_open = (descriptor_count == 3'd1) & ~newest_closed & ~park_newest;
    assign purging = dropped & ~purge_done;
    assign purge_jump = purging & (prefetch_count == 2'd0) & ~read_pending;

    // the head's words fill the bank half when the subtraction borrows, and then at most the
    // staging words remain, so two bits of the difference give their count
    assign left = {1'b0, bank_count} - {1'b0, head_words[7:1]};
    assign beyond = left[7];
    assign bank_base = !purge_jump ? bank_count : beyond ? 7'd0 : left[6:0];
    assign head_step = purge_jump ? head_words[6:1] : 6'(accept);
    assign rest = beyond ? {6'd0, head_words[1] ^ bank_count[0], head_words[0]} : {7'd0, head_words[0]};
    assign drop_first = ~purge_jump & ((head_words != 8'd0) | head_open);
    assign drop_second = ~dropped | (~purge_jump & ((head_words[7:1] != 7'd0) | head_open));
    assign drop_finished = (head_words == 8'd0) & ~head_open;

    always_ff @(posedge clk) begin
        if (reset || reload) begin
            purge_done <= 1'b0;
        end else if (purge_jump) begin
            purge_done <= 1'b1;
        end
    end

    // stored words of the head grant
    // A kept word belongs to the head when the head is the newest grant after the edge. A head
    // that moves up from entry 1 takes that grant's count (the newest count, or its entry's), a
    // head pushed at the reload starts from none, and a head that returns from aside brings its own.
    assign reload_words = from_park ? park_words
                        : descriptor_count == 3'd2 ? newest_words
                        : descriptor_count[2] | (descriptor_count[1] & descriptor_count[0]) ? entry_words[1] : 8'd0;
    assign kept_head = word_kept & (reload ? (from_park ? park_newest & ~push
                                                        : descriptor_count == 3'd2 ? ~push
                                                        : (descriptor_count[2:1] == 2'd0) & push)
                                           : (descriptor_count == 3'd1) & ~push & ~park_newest);

    assign head_words_next = (reload ? reload_words : purge_jump ? rest : head_words - 8'(consumed)) + 8'(kept_head);

    always_ff @(posedge clk) begin
        head_words <= head_words_next;
    end

    // drop and eligibility flags of the next head grant
    // Each flag is looked up for the head and for the grant that a reload brings, and the reload,
    // which arrives late through the retirement match, the park and the exchange, chooses last.
    logic [5:0] reload_gid;
    logic       dropped_stay;
    logic       dropped_reload;
    logic       eligible_stay;
    logic       eligible_reload;

    assign reload_gid = from_park ? park_gid : descriptor_count[2:1] != 2'd0 ? entry_gid[1] : descriptor_gid;
    assign dropped_stay = drop_vector[head_gid];
    assign dropped_reload = drop_vector[reload_gid];
    assign eligible_stay = eligible_vector[head_gid];
    assign eligible_reload = eligible_vector[reload_gid];

    assign dropped_following = present_following & (reload ? dropped_reload : dropped_stay);

    always_ff @(posedge clk) begin
        dropped <= dropped_following;
        row_eligible <= reload ? eligible_reload : eligible_stay;
    end

    // writer position and gap to the bound
    assign bound_head = bound_write & (descriptor_count == 3'd1) & ~park_newest;
    assign next_index = descriptor_count[2:1] != 2'd0 ? entry_index[1] : descriptor_index;
    assign next_pad = 4'd0 - (descriptor_count[2:1] != 2'd0 ? entry_length[1][3:0] : descriptor_length[3:0]);
    assign bound_change = bound_head ? 13'(bound_value) - 13'(entry_bound[0]) : 13'd0;

    always_comb begin
        if (from_park) begin
            next_bound = park_bound_now;
        end else if (bound_write && newest == 3'd0 && descriptor_count == 3'd2) begin
            next_bound = bound_value;
        end else if (descriptor_count[2:1] != 2'd0) begin
            next_bound = entry_bound[1];
        end else begin
            next_bound = descriptor_length;
        end
    end

    // each outcome is formed before the late writes choose one, and the arriving word, which
    // comes late through the lane read and the delineator, picks last
    logic [11:0]        position_stored;
    logic [11:0]        position_pushed;
    logic signed [12:0] gap_stored;
    logic signed [12:0] gap_pushed;
    logic signed [12:0] gap_after1;
    logic signed [12:0] gap_after2;

    assign gap_after0 = gap + $signed(bound_change);
    assign gap_after1 = gap1 + $signed(bound_change);
    assign gap_after2 = gap2 + $signed(bound_change);

    assign position_stored = take1_stored ? position2 : take0_stored ? position1 : position;
    assign position_pushed = take1_stored || take1_waiting ? position2
                           : take0_stored || take0_waiting ? position1 : position;
    assign gap_stored = take1_stored ? gap_after2 : take0_stored ? gap_after1 : gap_after0;
    assign gap_pushed = take1_stored || take1_waiting ? gap_after2
                      : take0_stored || take0_waiting ? gap_after1 : gap_after0;

    logic [11:0]        position_next;
    logic signed [12:0] gap_next;
    logic [4:0]         k_next;
    logic [4:0]         reload_k;

    // the next descriptor's fields, without the pop, which arrives late through the retirement match
    assign reload_k = from_park ? park_k : descriptor_count[2:1] != 2'd0 ? entry_k[1] : descriptor_k;

    assign reload = pop | (descriptor_count == 3'd0) | park | exchange;
    assign position_next = reload ? (from_park ? park_position : 12'(5'(next_index) + 5'(next_pad)))
                         : word_offer ? position_pushed : position_stored;
    assign gap_next = reload ? (from_park ? park_gap_now : $signed(13'(next_bound) - 13'(next_index)))
                    : word_offer ? gap_pushed : gap_stored;
    assign k_next = !reload ? head_k : reload_k;

    // the second word's lane is registered a cycle ahead, since the lane writes of a cycle must
    // not wait for an adder
    always_ff @(posedge clk) begin
        position <= position_next;
        gap <= gap_next;
        lane1 <= position_next[3:0] + k_next[3:0];
    end

    // due words, registered a cycle ahead
    // Whether the head's next two words exist, whether each closes its beat, and which stored or
    // arriving words can be written are formed from the state that the registers take at the
    // edge. The arriving word chooses last between the outcomes with and without it.
    function automatic logic closes_beat(input logic [3:0] lane, input logic [4:0] k);
        return 5'(lane) + k >= 5'd16;
    endfunction

    function automatic logic [3:0] storage_due(input logic [1:0] prefetched, input logic pending,
                                               input logic [1:0] staged, input logic empty,
                                               input logic bank_turn);
        logic ready;
        ready = empty & ~((staged == 2'd3) & bank_turn);
        storage_due[0] = (prefetched != 2'd0) | pending | (ready & (staged != 2'd0));
        storage_due[1] = prefetched != 2'd0 ? prefetched[1] : pending | (ready & staged[1]);
        storage_due[2] = empty & (prefetched == 2'd0) & ~pending & (staged == 2'd0);
        storage_due[3] = empty & (prefetched == 2'd0) & ~pending & (staged == 2'd1);
    endfunction

    // due words of a grant that the reload brings, from its writer's lane and gap
    function automatic logic [3:0] reload_steps(input logic [3:0] lane, input logic signed [12:0] start_gap,
                                                input logic [4:0] k);
        reload_steps = {closes_beat(lane + k[3:0], k), closes_beat(lane, k),
                        start_gap - $signed(13'(k)) > 13'sd0, start_gap > 13'sd0};
    endfunction

    function automatic logic [1:0] closing(input logic present, input logic [3:0] steps, input logic paired,
                                           input logic [3:0] storage);
        logic second;
        second = steps[3] & steps[1] & paired;
        closing[0] = present & steps[0] & (steps[2] ? storage[0] : second & storage[1]);
        closing[1] = present & steps[0] & (steps[2] ? storage[2] : second & storage[3]);
    endfunction

    // outcomes of a step of none, one or two words, and of a reload
    logic [1:0]         advance_stored;
    logic [1:0]         advance_pushed;
    logic signed [12:0] gap_after3;
    logic [3:0]         lane3;
    logic [2:0][3:0]    step_due;
    logic               queued_later;
    logic [10:0]        queued_bound;
    logic [3:0]         queued_index;
    logic [3:0]         queued_due;
    logic [3:0]         park_due;
    logic [3:0]         reload_due;

    assign advance_stored = take1_stored ? 2'd2 : 2'(take0_stored);
    assign advance_pushed = take1_stored || take1_waiting ? 2'd2 : 2'(take0_stored || take0_waiting);
    assign gap_after3 = gap - $signed(13'(head_k) + 13'(double_k)) + $signed(bound_change);
    assign lane3 = position2[3:0] + head_k[3:0];

    assign step_due[0] = {closes_beat(position1[3:0], head_k), closes_beat(position[3:0], head_k),
                          gap_after1 > 13'sd0, gap_after0 > 13'sd0};
    assign step_due[1] = {closes_beat(position2[3:0], head_k), closes_beat(position1[3:0], head_k),
                          gap_after2 > 13'sd0, gap_after1 > 13'sd0};
    assign step_due[2] = {closes_beat(lane3, head_k), closes_beat(position2[3:0], head_k),
                          gap_after3 > 13'sd0, gap_after2 > 13'sd0};
    // The reload's due words are formed for the queued grant and for the parked one, and the
    // choice of the parked grant, which arrives late through the exchange, picks last.
    assign queued_later = descriptor_count[2:1] != 2'd0;
    assign queued_bound = bound_write && descriptor_count == 3'd2 ? bound_value
                        : queued_later ? entry_bound[1] : descriptor_length;
    assign queued_index = queued_later ? entry_index[1] : descriptor_index;
    assign queued_due = reload_steps(queued_index + (4'd0 - (queued_later ? entry_length[1][3:0] : descriptor_length[3:0])),
                                     $signed(13'(queued_bound) - 13'(queued_index)),
                                     queued_later ? entry_k[1] : descriptor_k);
    assign park_due = reload_steps(park_position[3:0], park_gap_now, park_k);
    assign reload_due = from_park ? park_due : queued_due;

    // storage state at the edge, with and without the arriving word kept
    logic [1:0] prefetch_following;
    logic       pending_following;
    logic [1:0] staged_following;
    logic       empty_following;
    logic [3:0] base_is;
    logic [2:0] region_is;
    logic [3:0] zero_option;
    logic [3:0] one_option;
    logic [3:0] empty_option;
    logic [3:0] storage_without;
    logic [3:0] storage_with;
    logic [3:0] position_following;
    logic [3:0] storage_following;

    assign prefetch_following = reset | park ? 2'd0 : stream_in | stream_out ? aside_count : prefetch_after | refilled;
    assign pending_following = ~reset & read_grant;

    // The bank half is empty after the edge when its count there is zero, or one with a read
    // granted now. The count's base and the parked region's entries are compared with each value
    // that a bank write and an accept can bring to zero or one, the outcome is formed for each
    // of the four cases of the two, and the bank write and the accept, which arrive late through
    // the lane writer, choose last. Option i stands for a bank write when bit 1 is set and an
    // accept when bit 0 is set.
    assign base_is = {bank_base == 7'd127, bank_base == 7'd2, bank_base == 7'd1, bank_base == 7'd0};
    assign region_is = {park_entries == 7'd127, park_entries == 7'd1, park_entries == 7'd0};

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            if (park) begin
                zero_option[i] = 1'b1;
                one_option[i] = 1'b0;
            end else if (stream_in || stream_out) begin
                zero_option[i] = (i >= 2 && serving) ? region_is[2] : region_is[0];
                one_option[i] = (i >= 2 && serving) ? region_is[0] : region_is[1];
            end else if ((i >= 2 && !serving) == (i % 2 == 1)) begin
                zero_option[i] = base_is[0];
                one_option[i] = base_is[1];
            end else if (i % 2 == 1) begin
                zero_option[i] = base_is[1];
                one_option[i] = base_is[2];
            end else begin
                zero_option[i] = base_is[3];
                one_option[i] = base_is[0];
            end
            empty_option[i] = reset | (read_grant ? one_option[i] : zero_option[i]);
        end
    end

    assign staged_following = reset ? 2'd0 : staging_count - staging_shift;
    assign empty_following = empty_option[{pair_written, accept}];
    assign storage_without = storage_due(prefetch_following, pending_following, staged_following,
                                         empty_following, write_turn_next);
    assign storage_with = storage_due(prefetch_following, pending_following,
                                      reset ? 2'd0 : staged_following + 2'd1, empty_following, write_turn_next);
    // the next descriptor count, with a set-aside head and a release into an empty fifo
    assign present_following = ~reset & (push_slot + 3'(push) != 3'd0);

    assign position_following = reload ? reload_due : word_offer ? step_due[advance_pushed] : step_due[advance_stored];
    assign storage_following = word_kept ? storage_with : storage_without;

    // every stored word belongs to the head, registered for the park
    always_ff @(posedge clk) begin
        alone <= head_words_next == 8'(prefetch_following) + {bank_count_following, 1'b0} + 8'(staged_following)
                                  + 8'(word_kept);
    end

    always_ff @(posedge clk) begin
        {exists1, exists0} <= position_following[1:0];
        {arriving_second, arriving_first, stored_pair, stored_any} <= storage_following;
    end

    // closing writes for the arbitration
    // A write closes the row's share of the current beat when the row's next word falls in a
    // later beat. The lanes are taken as free, which they are for every word of the beat that the
    // arbitration waits for, and a drop clears the row in the arbitration.
    // a wide head held back by a parked grant writes nothing, so its share never closes a beat
    assign blocked_following = ~reset & (park | exchange | (park_valid & ~take)) & (k_next != 5'd1)
                             & ~dropped_following;

    always_ff @(posedge clk) begin
        {row_close_waiting, row_close_stored} <= closing(present_following & ~blocked_following, position_following,
                                                         k_next[1:0] != 2'd0, storage_following);
    end

endmodule
