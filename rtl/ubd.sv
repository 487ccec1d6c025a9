module ubd #(
    parameter int SYNC_OFFSETS = 16
) (
    input  logic         core_clk,
    input  logic         fclk0,
    input  logic         fclk1,
    input  logic         fclk2,
    input  logic         fclk3,
    input  logic [127:0] lg0_data,
    input  logic [3:0]   lg0_valid,
    input  logic         lg0_slot,
    input  logic [127:0] lg1_data,
    input  logic [3:0]   lg1_valid,
    input  logic         lg1_slot,
    input  logic [127:0] lg2_data,
    input  logic [3:0]   lg2_valid,
    input  logic         lg2_slot,
    input  logic [127:0] lg3_data,
    input  logic [3:0]   lg3_valid,
    input  logic         lg3_slot,
    input  logic         rst_core_n,
    input  logic         rst_lg0_n,
    input  logic         rst_lg1_n,
    input  logic         rst_lg2_n,
    input  logic         rst_lg3_n,
    input  logic         gc_sync,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic [511:0] cl_data,
    output logic [5:0]   cl_tag,
    output logic         cl_valid,
    output logic [4:0]   cl_lanes,
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // pins by group
    logic [3:0]         fclk_pin;
    logic [3:0][127:0]  lane_data;
    logic [3:0][3:0]    lane_valid;
    logic [3:0]         lane_slot;
    logic [3:0]         rst_lane_n;

    assign fclk_pin = {fclk3, fclk2, fclk1, fclk0};
    assign lane_data = {lg3_data, lg2_data, lg1_data, lg0_data};
    assign lane_valid = {lg3_valid, lg2_valid, lg1_valid, lg0_valid};
    assign lane_slot = {lg3_slot, lg2_slot, lg1_slot, lg0_slot};
    assign rst_lane_n = {rst_lg3_n, rst_lg2_n, rst_lg1_n, rst_lg0_n};

    // scan chains are stitched in the layout
    assign scan_out = '0;

    // core clock and reset
    logic clk;
    logic core_reset;

    ubd_clock_mux u_core_clock_mux (
        .clk_func (core_clk),
        .clk_scan (scan_clk),
        .select   (test_mode),
        .clk_out  (clk)
    );

    ubd_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    // lane groups
    logic [3:0]         fclk;
    logic [3:0]         write_reset;
    logic [3:0]         group_reset;
    logic [3:0]         lane_reset_core;
    logic [3:0][531:0]  entries;
    logic [3:0][1:0]    write_pointer_gray;
    logic [3:0][1:0]    read_pointer_gray;
    logic [3:0]         overflow_toggle;
    logic [3:0]         word_present;
    logic [3:0][127:0]  word_data;
    logic [3:0][3:0]    word_valid;
    logic [3:0]         slot_start;
    logic [3:0]         group_loss;

    for (genvar g = 0; g < 4; g++) begin : g_group
        logic lane_reset_fclk;
        logic core_reset_fclk;

        ubd_clock_mux u_fclk_mux (
            .clk_func (fclk_pin[g]),
            .clk_scan (scan_clk),
            .select   (test_mode),
            .clk_out  (fclk[g])
        );

        ubd_reset_sync #(.FALLING(1)) u_lane_reset_fclk (
            .clk       (fclk[g]),
            .rst_n     (rst_lane_n[g]),
            .test_mode (test_mode),
            .reset     (lane_reset_fclk)
        );

        ubd_reset_sync #(.FALLING(1)) u_core_reset_fclk (
            .clk       (fclk[g]),
            .rst_n     (rst_core_n),
            .test_mode (test_mode),
            .reset     (core_reset_fclk)
        );

        ubd_reset_sync u_lane_reset_core (
            .clk       (clk),
            .rst_n     (rst_lane_n[g]),
            .test_mode (test_mode),
            .reset     (lane_reset_core[g])
        );

        assign write_reset[g] = lane_reset_fclk | core_reset_fclk;
        assign group_reset[g] = lane_reset_core[g] | core_reset;

        // reset copies
        // Every unit takes its synchronous reset from a register of its own next to it, so that
        // no reset net crosses the die within one cycle.
        logic read_reset_copy;

        always_ff @(posedge clk) begin
            read_reset_copy <= group_reset[g];
        end

        ubd_lane_capture u_capture (
            .fclk               (fclk[g]),
            .reset              (write_reset[g]),
            .test_enable        (scan_en),
            .lane_data          (lane_data[g]),
            .lane_valid         (lane_valid[g]),
            .lane_slot          (lane_slot[g]),
            .read_pointer_gray  (read_pointer_gray[g]),
            .entries            (entries[g]),
            .write_pointer_gray (write_pointer_gray[g]),
            .overflow_toggle    (overflow_toggle[g])
        );

        ubd_lane_read u_read (
            .clk                (clk),
            .reset              (read_reset_copy),
            .entries            (entries[g]),
            .write_pointer_gray (write_pointer_gray[g]),
            .overflow_toggle    (overflow_toggle[g]),
            .read_pointer_gray  (read_pointer_gray[g]),
            .word_present       (word_present[g]),
            .word_data          (word_data[g]),
            .word_valid         (word_valid[g]),
            .slot_start         (slot_start[g]),
            .loss               (group_loss[g])
        );
    end

    // register port
    logic [31:0] sync_word;
    logic [5:0]  sync_limit;
    logic        swap_request;
    logic        map_request;
    logic        map_write;
    logic [7:0]  map_address;
    logic [31:0] map_write_data;
    logic        map_ack;
    logic [31:0] map_read_data;
    logic        swap_pending;
    logic        active_map;
    logic        walk_running;
    logic [3:0]  group_aligned;
    logic [2:0]  map_errors;
    logic        count_sync;
    logic        count_crc;
    logic        count_leaf;
    logic [4:0]  count_length;
    logic        count_loss;
    logic        count_grant;

    logic regs_reset_copy;

    always_ff @(posedge clk) begin
        regs_reset_copy <= core_reset;
    end

    ubd_regs u_regs (
        .clk            (clk),
        .reset          (regs_reset_copy),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .map_ack        (map_ack),
        .map_read_data  (map_read_data),
        .swap_pending   (swap_pending),
        .active_map     (active_map),
        .walk_running   (walk_running),
        .group_aligned  (group_aligned),
        .count_sync     (count_sync),
        .count_crc      (count_crc),
        .count_leaf     (count_leaf),
        .count_length   (count_length),
        .count_loss     (count_loss),
        .count_grant    (count_grant),
        .map_errors     (map_errors),
        .overflow       (group_loss),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .sync_word      (sync_word),
        .sync_limit     (sync_limit),
        .swap_request   (swap_request),
        .map_request    (map_request),
        .map_write      (map_write),
        .map_address    (map_address),
        .map_write_data (map_write_data)
    );

    // grant engine and table
    logic [15:0]      record_granted;
    logic [15:0][5:0] record_gid;
    logic [15:0][4:0] record_leaf;
    logic [15:0][4:0] record_k;
    logic [15:0][3:0] record_index;
    logic             alloc_valid;
    logic [4:0]       alloc_leaf;
    logic [15:0]      alloc_mask;
    logic [1:0]       alloc_slot;
    logic             alloc_ready;
    logic [5:0]       alloc_gid;

    logic       engine_reset_copy;
    logic [3:0] engine_group_reset_copy;

    always_ff @(posedge clk) begin
        engine_reset_copy <= core_reset;
        engine_group_reset_copy <= group_reset;
    end

    ubd_grant_engine u_engine (
        .clk            (clk),
        .reset          (engine_reset_copy),
        .gc_sync        (gc_sync),
        .slot_start     (slot_start),
        .group_reset    (engine_group_reset_copy),
        .swap_request   (swap_request),
        .map_request    (map_request),
        .map_write      (map_write),
        .map_address    (map_address),
        .map_write_data (map_write_data),
        .alloc_ready    (alloc_ready),
        .alloc_gid      (alloc_gid),
        .record_granted (record_granted),
        .record_gid     (record_gid),
        .record_leaf    (record_leaf),
        .record_k       (record_k),
        .record_index   (record_index),
        .alloc_valid    (alloc_valid),
        .alloc_leaf     (alloc_leaf),
        .alloc_mask     (alloc_mask),
        .alloc_slot     (alloc_slot),
        .map_ack        (map_ack),
        .map_read_data  (map_read_data),
        .swap_pending   (swap_pending),
        .active_map     (active_map),
        .walk_running   (walk_running),
        .group_aligned  (group_aligned),
        .map_errors     (map_errors)
    );

    logic [15:0]       event_valid;
    logic [15:0][2:0]  event_kind;
    logic [15:0][5:0]  event_gid;
    logic [15:0][10:0] event_length;
    logic [15:0]       event_ack;
    logic [15:0]       single_pass;
    logic [15:0][5:0]  descriptor_gid;
    logic [15:0]       finish_valid;
    logic [15:0][5:0]  finish_gid;
    logic [15:0]       finish_ack;
    logic [63:0]       drop_vector;
    logic [63:0]       eligible_vector;
    logic [63:0]       ready_vector;
    logic [127:0]      slot_vector;
    logic [5:0]        oldest_gid;
    logic              abort_valid;
    logic [5:0]        abort_gid;
    logic [4:0]        abort_leaf;
    logic              abort_taken;
    logic              broadcast_valid;
    logic [5:0]        broadcast_gid;
    logic              retire_valid;
    logic [5:0]        retire_gid;

    logic       table_reset_copy;
    logic [3:0] table_lane_reset_copy;

    always_ff @(posedge clk) begin
        table_reset_copy <= core_reset;
        table_lane_reset_copy <= lane_reset_core;
    end

    ubd_grant_table u_table (
        .clk             (clk),
        .reset           (table_reset_copy),
        .alloc_valid     (alloc_valid),
        .alloc_leaf      (alloc_leaf),
        .alloc_mask      (alloc_mask),
        .alloc_slot      (alloc_slot),
        .event_valid     (event_valid),
        .event_kind      (event_kind),
        .event_gid       (event_gid),
        .event_length    (event_length),
        .single_pass     (single_pass),
        .single_gid      (descriptor_gid),
        .finish_valid    (finish_valid),
        .finish_gid      (finish_gid),
        .group_reset     (table_lane_reset_copy),
        .retire_valid    (retire_valid),
        .retire_gid      (retire_gid),
        .abort_taken     (abort_taken),
        .alloc_ready     (alloc_ready),
        .alloc_gid       (alloc_gid),
        .event_ack       (event_ack),
        .finish_ack      (finish_ack),
        .drop_vector     (drop_vector),
        .eligible_vector (eligible_vector),
        .ready_vector    (ready_vector),
        .slot_vector     (slot_vector),
        .oldest_gid      (oldest_gid),
        .abort_valid     (abort_valid),
        .abort_gid       (abort_gid),
        .abort_leaf      (abort_leaf),
        .broadcast_valid (broadcast_valid),
        .broadcast_gid   (broadcast_gid),
        .count_sync      (count_sync),
        .count_crc       (count_crc),
        .count_leaf      (count_leaf),
        .count_length    (count_length),
        .count_loss      (count_loss),
        .count_grant     (count_grant)
    );

    // delineators
    logic [15:0]       descriptor_push;
    logic [15:0][10:0] descriptor_length;
    logic [15:0][4:0]  descriptor_k;
    logic [15:0][3:0]  descriptor_index;
    logic [15:0][4:0]  descriptor_leaf;
    logic [15:0]       word_offer;
    logic [15:0]       word_push;
    logic [15:0][31:0] word_out;
    logic [15:0]       bound_write;
    logic [15:0][10:0] bound_value;
    logic [15:0]       burst_end;
    logic [15:0]       queue_full;
    logic [15:0]       descriptor_full;

    for (genvar s = 0; s < 16; s++) begin : g_subcarrier
        logic delineator_reset_copy;

        always_ff @(posedge clk) begin
            delineator_reset_copy <= group_reset[s / 4];
        end

        ubd_delineator #(.SYNC_OFFSETS(SYNC_OFFSETS)) u_delineator (
            .clk               (clk),
            .reset             (delineator_reset_copy),
            .word_valid        (word_valid[s / 4][s % 4]),
            .word_data         (word_data[s / 4][32 * (s % 4) +: 32]),
            .slot_start        (slot_start[s / 4]),
            .loss              (group_loss[s / 4]),
            .sync_word         (sync_word),
            .sync_limit        (sync_limit),
            .record_granted    (record_granted[s]),
            .record_gid        (record_gid[s]),
            .record_leaf       (record_leaf[s]),
            .record_k          (record_k[s]),
            .record_index      (record_index[s]),
            .queue_full        (queue_full[s]),
            .descriptor_full   (descriptor_full[s]),
            .event_ack         (event_ack[s]),
            .descriptor_push   (descriptor_push[s]),
            .descriptor_gid    (descriptor_gid[s]),
            .descriptor_length (descriptor_length[s]),
            .descriptor_k      (descriptor_k[s]),
            .descriptor_index  (descriptor_index[s]),
            .descriptor_leaf   (descriptor_leaf[s]),
            .word_offer        (word_offer[s]),
            .word_push         (word_push[s]),
            .word_out          (word_out[s]),
            .bound_write       (bound_write[s]),
            .bound_value       (bound_value[s]),
            .burst_end         (burst_end[s]),
            .single_pass       (single_pass[s]),
            .event_valid       (event_valid[s]),
            .event_kind        (event_kind[s]),
            .event_gid         (event_gid[s]),
            .event_length      (event_length[s])
        );
    end

    // reassembly banks
    logic [15:0][15:0] row_loaded;
    logic [15:0][15:0] row_sending;
    logic [15:0][1:0]  lane_write;
    logic [15:0][3:0]  lane_index0;
    logic [15:0][3:0]  lane_index1;
    logic [15:0][3:0]  lane_tag0;
    logic [15:0][3:0]  lane_tag1;
    logic [15:0][31:0] lane_data0;
    logic [15:0][31:0] lane_data1;
    logic [15:0]       row_clear;
    logic [15:0]       row_active;
    logic [15:0]       row_held;
    logic [15:0]       row_starting;
    logic [15:0]       row_close_stored;
    logic [15:0]       row_close_waiting;
    logic [15:0]       row_eligible;
    logic [15:0][5:0]  row_gid;
    logic [15:0]       row_leader;
    logic [15:0][4:0]  row_leaf;
    logic [15:0][10:0] row_length;
    logic [15:0][4:0]  row_k;
    logic [15:0][7:0]  row_next_beat;
    logic [15:0]       row_urgent;
    logic [15:0]       row_finished;
    logic [15:0][7:0]  row_start_beat;
    logic [15:0]       row_clear_all;
    logic [7:0]        bank_shared;
    logic [7:0]        bank_upper_first;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        localparam int S0 = 2 * b;
        localparam int S1 = 2 * b + 1;

        logic bank_reset_copy;

        always_ff @(posedge clk) begin
            bank_reset_copy <= group_reset[b / 2];
        end

        ubd_bank u_bank (
            .clk                (clk),
            .reset              (bank_reset_copy),
            .descriptor_push0   (descriptor_push[S0]),
            .descriptor_gid0    (descriptor_gid[S0]),
            .descriptor_length0 (descriptor_length[S0]),
            .descriptor_k0      (descriptor_k[S0]),
            .descriptor_index0  (descriptor_index[S0]),
            .descriptor_leaf0   (descriptor_leaf[S0]),
            .word_offer0        (word_offer[S0]),
            .word_push0         (word_push[S0]),
            .word_in0           (word_out[S0]),
            .bound_write0       (bound_write[S0]),
            .bound_value0       (bound_value[S0]),
            .burst_end0         (burst_end[S0]),
            .row_loaded0        (row_loaded[S0]),
            .row_sending0       (row_sending[S0]),
            .finish_ack0        (finish_ack[S0]),
            .queue_full0        (queue_full[S0]),
            .descriptor_full0   (descriptor_full[S0]),
            .lane_write0        (lane_write[S0]),
            .lane_index00       (lane_index0[S0]),
            .lane_index10       (lane_index1[S0]),
            .lane_tag00         (lane_tag0[S0]),
            .lane_tag10         (lane_tag1[S0]),
            .lane_data00        (lane_data0[S0]),
            .lane_data10        (lane_data1[S0]),
            .row_clear0         (row_clear[S0]),
            .row_active0        (row_active[S0]),
            .row_held0          (row_held[S0]),
            .row_starting0      (row_starting[S0]),
            .row_close_stored0  (row_close_stored[S0]),
            .row_close_waiting0 (row_close_waiting[S0]),
            .row_gid0           (row_gid[S0]),
            .row_leader0        (row_leader[S0]),
            .row_leaf0          (row_leaf[S0]),
            .row_length0        (row_length[S0]),
            .row_k0             (row_k[S0]),
            .row_next_beat0     (row_next_beat[S0]),
            .row_urgent0        (row_urgent[S0]),
            .row_finished0      (row_finished[S0]),
            .row_start_beat0    (row_start_beat[S0]),
            .finish_valid0      (finish_valid[S0]),
            .finish_gid0        (finish_gid[S0]),
            .descriptor_push1   (descriptor_push[S1]),
            .descriptor_gid1    (descriptor_gid[S1]),
            .descriptor_length1 (descriptor_length[S1]),
            .descriptor_k1      (descriptor_k[S1]),
            .descriptor_index1  (descriptor_index[S1]),
            .descriptor_leaf1   (descriptor_leaf[S1]),
            .word_offer1        (word_offer[S1]),
            .word_push1         (word_push[S1]),
            .word_in1           (word_out[S1]),
            .bound_write1       (bound_write[S1]),
            .bound_value1       (bound_value[S1]),
            .burst_end1         (burst_end[S1]),
            .row_loaded1        (row_loaded[S1]),
            .row_sending1       (row_sending[S1]),
            .finish_ack1        (finish_ack[S1]),
            .queue_full1        (queue_full[S1]),
            .descriptor_full1   (descriptor_full[S1]),
            .lane_write1        (lane_write[S1]),
            .lane_index01       (lane_index0[S1]),
            .lane_index11       (lane_index1[S1]),
            .lane_tag01         (lane_tag0[S1]),
            .lane_tag11         (lane_tag1[S1]),
            .lane_data01        (lane_data0[S1]),
            .lane_data11        (lane_data1[S1]),
            .row_clear1         (row_clear[S1]),
            .row_active1        (row_active[S1]),
            .row_held1          (row_held[S1]),
            .row_starting1      (row_starting[S1]),
            .row_close_stored1  (row_close_stored[S1]),
            .row_close_waiting1 (row_close_waiting[S1]),
            .row_gid1           (row_gid[S1]),
            .row_leader1        (row_leader[S1]),
            .row_leaf1          (row_leaf[S1]),
            .row_length1        (row_length[S1]),
            .row_k1             (row_k[S1]),
            .row_next_beat1     (row_next_beat[S1]),
            .row_urgent1        (row_urgent[S1]),
            .row_finished1      (row_finished[S1]),
            .row_start_beat1    (row_start_beat[S1]),
            .finish_valid1      (finish_valid[S1]),
            .finish_gid1        (finish_gid[S1]),
            .drop_vector        (drop_vector),
            .eligible_vector    (eligible_vector),
            .ready_vector       (ready_vector),
            .row_eligible0      (row_eligible[S0]),
            .row_eligible1      (row_eligible[S1]),
            .retire_valid       (broadcast_valid),
            .retire_gid         (broadcast_gid),
            .shared             (bank_shared[b]),
            .upper_first        (bank_upper_first[b])
        );

        assign row_clear_all[S0] = row_clear[S0] | bank_reset_copy;
        assign row_clear_all[S1] = row_clear[S1] | bank_reset_copy;
    end

    // lane buffers, crossbar and client port
    logic output_reset_copy;

    always_ff @(posedge clk) begin
        output_reset_copy <= core_reset;
    end

    ubd_output u_output (
        .clk               (clk),
        .reset             (output_reset_copy),
        .test_enable       (scan_en),
        .row_active        (row_active),
        .row_held          (row_held),
        .row_starting      (row_starting),
        .row_close_stored  (row_close_stored),
        .row_close_waiting (row_close_waiting),
        .row_offer         (word_offer),
        .row_gid           (row_gid),
        .row_leader        (row_leader),
        .row_leaf          (row_leaf),
        .row_length        (row_length),
        .row_k             (row_k),
        .row_next_beat     (row_next_beat),
        .row_urgent        (row_urgent),
        .row_finished      (row_finished),
        .row_start_beat    (row_start_beat),
        .lane_write        (lane_write),
        .lane_index0       (lane_index0),
        .lane_index1       (lane_index1),
        .lane_tag0         (lane_tag0),
        .lane_tag1         (lane_tag1),
        .lane_data0        (lane_data0),
        .lane_data1        (lane_data1),
        .row_clear         (row_clear_all),
        .row_eligible      (row_eligible),
        .oldest_gid        (oldest_gid),
        .slot_vector       (slot_vector),
        .abort_valid       (abort_valid),
        .abort_gid         (abort_gid),
        .abort_leaf        (abort_leaf),
        .row_loaded        (row_loaded),
        .row_sending       (row_sending),
        .bank_shared       (bank_shared),
        .bank_upper_first  (bank_upper_first),
        .retire_valid      (retire_valid),
        .retire_gid        (retire_gid),
        .abort_taken       (abort_taken),
        .cl_data           (cl_data),
        .cl_tag            (cl_tag),
        .cl_valid          (cl_valid),
        .cl_lanes          (cl_lanes)
    );

endmodule
