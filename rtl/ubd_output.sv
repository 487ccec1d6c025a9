module ubd_output (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,
    input  logic [15:0]  row_active,
    input  logic [15:0]  row_held,
    input  logic [15:0]  row_starting,
    input  logic [15:0]  row_close_stored,
    input  logic [15:0]  row_close_waiting,
    input  logic [15:0]  row_offer,
    input  logic [95:0]  row_gid,
    input  logic [15:0]  row_leader,
    input  logic [79:0]  row_leaf,
    input  logic [175:0] row_length,
    input  logic [79:0]  row_k,
    input  logic [127:0] row_next_beat,
    input  logic [15:0]  row_urgent,
    input  logic [15:0]  row_finished,
    input  logic [127:0] row_start_beat,
    input  logic [31:0]  lane_write,
    input  logic [63:0]  lane_index0,
    input  logic [63:0]  lane_index1,
    input  logic [63:0]  lane_tag0,
    input  logic [63:0]  lane_tag1,
    input  logic [511:0] lane_data0,
    input  logic [511:0] lane_data1,
    input  logic [15:0]  row_clear,
    input  logic [15:0]  row_eligible,
    input  logic [5:0]   oldest_gid,
    input  logic [127:0] slot_vector,
    input  logic         abort_valid,
    input  logic [5:0]   abort_gid,
    input  logic [4:0]   abort_leaf,
    output logic [255:0] row_loaded,
    output logic [255:0] row_sending,
    output logic [7:0]   bank_shared,
    output logic [7:0]   bank_upper_first,
    output logic         retire_valid,
    output logic [5:0]   retire_gid,
    output logic         abort_taken,
    output logic [511:0] cl_data,
    output logic [5:0]   cl_tag,
    output logic         cl_valid,
    output logic [4:0]   cl_lanes
);

    // rows
    logic [5:0]  gid [16];
    logic [4:0]  leaf [16];
    logic [10:0] length [16];
    logic [4:0]  k [16];
    logic [7:0]  beat [16];
    logic [15:0] hit;

    // lane buffers
    logic [511:0] masked_word [16];

    for (genvar s = 0; s < 16; s++) begin : g_row
        logic [1:0]       write;
        logic [3:0]       index0;
        logic [3:0]       index1;
        logic [1:0]       word_match;
        logic [3:0][31:0] bus_word;
        logic [3:0][3:0]  bus_tag;
        logic [3:0]       bus_match;

        assign gid[s] = row_gid[6*s +: 6];
        assign leaf[s] = row_leaf[5*s +: 5];
        assign length[s] = row_length[11*s +: 11];
        assign k[s] = row_k[5*s +: 5];
        assign write = lane_write[2*s +: 2];
        assign index0 = lane_index0[4*s +: 4];
        assign index1 = lane_index1[4*s +: 4];

        // two words written in one cycle lie in lanes that differ modulo 4, so each row has one bus
        // for each lane number modulo 4, and the first word's lane picks its bus
        assign word_match[0] = lane_tag0[4*s +: 4] == beat[s][3:0];
        assign word_match[1] = lane_tag1[4*s +: 4] == beat[s][3:0];

        for (genvar c = 0; c < 4; c++) begin : g_bus
            logic first;

            assign first = index0[1:0] == 2'(c);
            assign bus_word[c] = first ? lane_data0[32*s +: 32] : lane_data1[32*s +: 32];
            assign bus_tag[c] = first ? lane_tag0[4*s +: 4] : lane_tag1[4*s +: 4];
            assign bus_match[c] = first ? word_match[0] : word_match[1];
        end

        for (genvar m = 0; m < 16; m++) begin : g_entry
            logic        load;
            logic        sending;
            logic        staying;
            logic        gated_clk;
            logic        present;
            logic [3:0]  tag;
            logic [31:0] word;

            assign load = (write[0] & (index0 == 4'(m))) | (write[1] & (index1 == 4'(m)));

            ubd_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                word <= bus_word[m % 4];
                tag <= bus_tag[m % 4];
            end

            // an entry that leaves may be written again in the same cycle
            always_ff @(posedge clk) begin
                if (reset || row_clear[s]) begin
                    present <= 1'b0;
                end else if (load) begin
                    present <= 1'b1;
                end else if (sending) begin
                    present <= 1'b0;
                end
            end

            // the crossbar select is registered for each entry: the entry is present next cycle
            // and carries the tag of its row's current beat, and the row's grant wins
            assign staying = ~row_clear[s] & (load ? bus_match[m % 4] : present & ~sending & (tag == beat[s][3:0]));

            always_ff @(posedge clk) begin
                if (reset) begin
                    sending <= 1'b0;
                end else begin
                    sending <= hit[s] & staying;
                end
            end

            assign row_loaded[16*s + m] = present;
            assign row_sending[16*s + m] = sending;
            assign masked_word[m][32*s +: 32] = word & {32{sending}};
        end
    end

    // crossbar
    for (genvar m = 0; m < 16; m++) begin : g_lane
        always_comb begin
            cl_data[32*m +: 32] = '0;
            for (int s = 0; s < 16; s++) begin
                cl_data[32*m +: 32] = cl_data[32*m +: 32] | masked_word[m][32*s +: 32];
            end
        end
    end

    // row state from the previous cycle
    // A row that changes grant is idle for one cycle in between, except a single-subcarrier grant
    // that starts on an empty row, which holds its grant alone.
    logic [15:0] active_previous;
    logic [15:0] beyond;
    logic [15:0] done;

    always_ff @(posedge clk) begin
        if (reset) begin
            active_previous <= '0;
        end else begin
            active_previous <= row_active | row_starting;
        end
    end

    // whether each row's next word lies past its grant's current beat, registered a cycle ahead
    // for both outcomes of the arbitration, which chooses last; an idle row is never beyond
    always_ff @(posedge clk) begin
        for (int s = 0; s < 16; s++) begin
            if (reset) begin
                beyond[s] <= 1'b0;
            end else if (hit[s]) begin
                beyond[s] <= row_finished[s] | (row_next_beat[8*s +: 8] > beat[s] + 8'd1);
            end else begin
                beyond[s] <= row_finished[s] | (row_next_beat[8*s +: 8] > beat[s]);
            end
        end
    end

    // grant membership and order, registered a cycle ahead, one bit for each pair of rows
    // Grants go in slot order. A grant is urgent when one of its rows holds its share of a beat
    // stored behind the row, and within a slot urgent grants come before the others, each class in
    // age order. Rows with one grant number share one place in the order. The slot number is kept
    // modulo 4 and counted from the oldest grant's slot, so that the order stays a total order; a
    // grant four slots after the oldest one shares the oldest slot's place.
    logic [15:0]  same [16];
    logic [15:0]  grouped [16];
    logic [15:0]  older [16];
    logic [119:0] pair_same;
    logic [119:0] pair_earlier;
    logic [15:0]  counted;
    logic [5:0]   age [16];
    logic [1:0]   oldest_slot;
    logic [1:0]   slot_age [16];
    logic [15:0]  held;
    logic [15:0]  urgent;
    logic [15:0]  urgent_order;

    assign held = row_held | row_starting;
    assign oldest_slot = slot_vector[2*oldest_gid +: 2];

    always_comb begin
        for (int a = 0; a < 16; a++) begin
            age[a] = gid[a] - oldest_gid;
            slot_age[a] = slot_vector[2*gid[a] +: 2] - oldest_slot;
            for (int b = 0; b < 16; b++) begin
                same[a][b] = held[a] & held[b] & (gid[a] == gid[b]);
            end
            urgent[a] = (same[a] & row_urgent) != 16'd0;
        end
    end

    always_ff @(posedge clk) begin
        for (int a = 0; a < 16; a++) begin
            for (int b = 0; b < a; b++) begin
                pair_same[a * (a - 1) / 2 + b] <= same[a][b];
                pair_earlier[a * (a - 1) / 2 + b] <= (gid[a] != gid[b])
                    & ((slot_age[b] < slot_age[a])
                       | (slot_age[b] == slot_age[a]) & (urgent[b] & ~urgent[a] | (urgent[b] == urgent[a]) & (age[b] < age[a])));
            end
        end
    end

    // order of the two rows of each bank, for its read port
    for (genvar b = 0; b < 8; b++) begin : g_bank_order
        localparam int PAIR = (2 * b + 1) * b + 2 * b;

        assign bank_shared[b] = pair_same[PAIR];
        assign bank_upper_first[b] = ~pair_earlier[PAIR] & ~pair_same[PAIR];
    end

    // the class of each row in the registered order, for the abort beat
    always_ff @(posedge clk) begin
        if (reset) begin
            urgent_order <= '0;
        end else begin
            urgent_order <= urgent;
        end
    end

    always_comb begin
        for (int a = 0; a < 16; a++) begin
            grouped[a][a] = active_previous[a];
            older[a][a] = 1'b0;
            for (int b = 0; b < 16; b++) begin
                if (b < a) begin
                    grouped[a][b] = pair_same[a * (a - 1) / 2 + b];
                    grouped[b][a] = pair_same[a * (a - 1) / 2 + b];
                    older[a][b] = pair_earlier[a * (a - 1) / 2 + b];
                    older[b][a] = ~pair_earlier[a * (a - 1) / 2 + b] & ~pair_same[a * (a - 1) / 2 + b];
                end
            end
        end
    end

    // every row of the grant held it in the previous cycle
    always_ff @(posedge clk) begin
        for (int a = 0; a < 16; a++) begin
            logic [4:0] holders;
            holders = '0;
            for (int b = 0; b < 16; b++) begin
                holders = holders + 5'(same[a][b]);
            end
            counted[a] <= holders == k[a];
        end
    end

    // a row that went idle in a lane group reset holds back every beat of its grant
    // The arbitration takes a row as active from its previous state and the clear, not from
    // row_active, which carries the late retirement match: a row that retires its grant in this
    // cycle belongs to a grant that has finished or may not send.
    logic [15:0] holding;

    assign holding = active_previous & ~row_clear;

    // senders seen from each row
    logic [15:0] eligible;
    logic [15:0] sender;
    logic [15:0] sender_row;
    logic [15:0] ahead [16];
    logic [5:0]  abort_age;
    logic [1:0]  abort_slot_age;
    logic [15:0] abort_first;

    // the grant table never offers again an abort beat taken in the cycle before, so an offer may
    // win in every cycle; it takes its slot's place and goes in age order with the grants that are
    // not urgent
    assign abort_age = abort_gid - oldest_gid;
    assign abort_slot_age = slot_vector[2*abort_gid +: 2] - oldest_slot;

    always_comb begin
        for (int a = 0; a < 16; a++) begin
            eligible[a] = row_eligible[a];
            sender[a] = row_leader[a] & holding[a] & ~done[a] & eligible[a] & counted[a];
            abort_first[a] = (abort_slot_age < slot_age[a])
                           | (abort_slot_age == slot_age[a]) & ~urgent_order[a] & (abort_age <= age[a]);
        end
        for (int a = 0; a < 16; a++) begin
            sender_row[a] = (grouped[a] & sender) != 16'd0;
            ahead[a] = older[a] & sender;
        end
    end

    // arbitration, late only through the arriving words
    // A beat is settled when the stored words of its rows close it, and possible when each row
    // still missing a word has that word arriving. Everything but the offers of the arriving words
    // comes from registers. The offers decide last which of the possible beats ahead of the
    // settled ones complete, and the oldest complete beat wins, as it would with every write known
    // early.
    logic [15:0] covered;
    logic [15:0] covered_due;
    logic [15:0] missing [16];
    logic [15:0] settled;
    logic [15:0] possible;
    logic [15:0] early_hit;
    logic [15:0] pending [16];
    logic        abort_early;
    logic [15:0] abort_pending;
    logic [15:0] arrived;
    logic [15:0] winner;
    logic        abort_win;
    logic        beat_valid;

    // rows past the beat or closing it with stored words, and those closing it with the arriving word
    assign covered = (beyond | row_close_stored) & ~row_clear;
    assign covered_due = (beyond | row_close_stored | row_close_waiting) & ~row_clear;

    always_comb begin
        for (int a = 0; a < 16; a++) begin
            missing[a] = grouped[a] & ~covered;
            settled[a] = missing[a] == 16'd0;
            possible[a] = (grouped[a] & ~covered_due) == 16'd0;
        end
        for (int a = 0; a < 16; a++) begin
            early_hit[a] = sender_row[a] & possible[a] & ((ahead[a] & settled) == 16'd0) & ~(abort_valid & abort_first[a]);
            pending[a] = ahead[a] & possible & ~settled;
        end
        abort_early = abort_valid & ((sender & settled & ~abort_first) == 16'd0);
        abort_pending = sender & possible & ~settled & ~abort_first;

        // late part
        for (int a = 0; a < 16; a++) begin
            arrived[a] = (missing[a] & ~row_offer) == 16'd0;
        end
        for (int a = 0; a < 16; a++) begin
            hit[a] = early_hit[a] & (settled[a] | arrived[a]) & ((pending[a] & arrived) == 16'd0);
        end
        winner = hit & row_leader;
        abort_win = abort_early & ((abort_pending & arrived) == 16'd0);

        // Some beat wins when the oldest settled one may send or any possible one ahead of it
        // completes, since the oldest of those wins; the age order of the senders is one order,
        // registered at one edge, so this needs no look at the winner itself.
        beat_valid = ((early_hit & row_leader & (settled | arrived)) != 16'd0) | abort_win;
    end

    // winner's beat
    // Only the winner is registered at the arbitration edge. Its tag, lane count and retirement
    // are formed after the edge from the row state, in which the winner's beat count has just
    // advanced and its done flag marks a final beat.
    logic [15:0] final_beat;
    logic [15:0] winner_sent;
    logic [4:0]  abort_leaf_sent;
    logic [5:0]  abort_gid_sent;
    logic [4:0]  lanes_sent [16];

    always_comb begin
        for (int a = 0; a < 16; a++) begin
            final_beat[a] = beat[a] == 8'((length[a] - 11'd1) >> 4);
            lanes_sent[a] = (beat[a] == 8'd1) && (length[a][3:0] != 4'd0) ? {1'b0, length[a][3:0]} : 5'd16;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            cl_valid <= 1'b0;
            winner_sent <= '0;
            abort_taken <= 1'b0;
        end else begin
            cl_valid <= beat_valid;
            winner_sent <= winner;
            abort_taken <= abort_win;
        end
    end

    always_ff @(posedge clk) begin
        abort_leaf_sent <= abort_leaf;
        abort_gid_sent <= abort_gid;
    end

    always_comb begin
        cl_tag = abort_taken ? {1'b1, abort_leaf_sent} : 6'd0;
        cl_lanes = '0;
        retire_valid = abort_taken;
        retire_gid = abort_taken ? abort_gid_sent : 6'd0;
        for (int a = 0; a < 16; a++) begin
            cl_tag = cl_tag | ({done[a], leaf[a]} & {6{winner_sent[a]}});
            cl_lanes = cl_lanes | (lanes_sent[a] & {5{winner_sent[a]}});
            retire_valid = retire_valid | (done[a] & winner_sent[a]);
            retire_gid = retire_gid | (gid[a] & {6{winner_sent[a]}});
        end
    end

    // beat count of each row's grant, loaded while the row has no grant with the beats that its
    // next grant has sent before it went aside
    always_ff @(posedge clk) begin
        for (int s = 0; s < 16; s++) begin
            if (reset) begin
                beat[s] <= '0;
                done[s] <= 1'b0;
            end else if (!row_active[s]) begin
                beat[s] <= row_start_beat[8*s +: 8];
                done[s] <= 1'b0;
            end else begin
                if (hit[s]) begin
                    beat[s] <= beat[s] + 8'd1;
                    done[s] <= done[s] | winner[s] & final_beat[s];
                end
            end
        end
    end

endmodule
