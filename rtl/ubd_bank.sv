module ubd_bank (
    input  logic        clk,
    input  logic        reset,
    input  logic        descriptor_push0,
    input  logic [5:0]  descriptor_gid0,
    input  logic [10:0] descriptor_length0,
    input  logic [4:0]  descriptor_k0,
    input  logic [3:0]  descriptor_index0,
    input  logic [4:0]  descriptor_leaf0,
    input  logic        word_offer0,
    input  logic        word_push0,
    input  logic [31:0] word_in0,
    input  logic        bound_write0,
    input  logic [10:0] bound_value0,
    input  logic        burst_end0,
    input  logic [15:0] row_loaded0,
    input  logic [15:0] row_sending0,
    input  logic        finish_ack0,
    output logic        queue_full0,
    output logic        descriptor_full0,
    output logic [1:0]  lane_write0,
    output logic [3:0]  lane_index00,
    output logic [3:0]  lane_index10,
    output logic [3:0]  lane_tag00,
    output logic [3:0]  lane_tag10,
    output logic [31:0] lane_data00,
    output logic [31:0] lane_data10,
    output logic        row_clear0,
    output logic        row_active0,
    output logic        row_held0,
    output logic        row_starting0,
    output logic        row_eligible0,
    output logic        row_close_stored0,
    output logic        row_close_waiting0,
    output logic [5:0]  row_gid0,
    output logic        row_leader0,
    output logic [4:0]  row_leaf0,
    output logic [10:0] row_length0,
    output logic [4:0]  row_k0,
    output logic [7:0]  row_next_beat0,
    output logic        row_urgent0,
    output logic        row_finished0,
    output logic [7:0]  row_start_beat0,
    output logic        finish_valid0,
    output logic [5:0]  finish_gid0,
    input  logic        descriptor_push1,
    input  logic [5:0]  descriptor_gid1,
    input  logic [10:0] descriptor_length1,
    input  logic [4:0]  descriptor_k1,
    input  logic [3:0]  descriptor_index1,
    input  logic [4:0]  descriptor_leaf1,
    input  logic        word_offer1,
    input  logic        word_push1,
    input  logic [31:0] word_in1,
    input  logic        bound_write1,
    input  logic [10:0] bound_value1,
    input  logic        burst_end1,
    input  logic [15:0] row_loaded1,
    input  logic [15:0] row_sending1,
    input  logic        finish_ack1,
    output logic        queue_full1,
    output logic        descriptor_full1,
    output logic [1:0]  lane_write1,
    output logic [3:0]  lane_index01,
    output logic [3:0]  lane_index11,
    output logic [3:0]  lane_tag01,
    output logic [3:0]  lane_tag11,
    output logic [31:0] lane_data01,
    output logic [31:0] lane_data11,
    output logic        row_clear1,
    output logic        row_active1,
    output logic        row_held1,
    output logic        row_starting1,
    output logic        row_eligible1,
    output logic        row_close_stored1,
    output logic        row_close_waiting1,
    output logic [5:0]  row_gid1,
    output logic        row_leader1,
    output logic [4:0]  row_leaf1,
    output logic [10:0] row_length1,
    output logic [4:0]  row_k1,
    output logic [7:0]  row_next_beat1,
    output logic        row_urgent1,
    output logic        row_finished1,
    output logic [7:0]  row_start_beat1,
    output logic        finish_valid1,
    output logic [5:0]  finish_gid1,
    input  logic [63:0] drop_vector,
    input  logic [63:0] eligible_vector,
    input  logic [63:0] ready_vector,
    input  logic        retire_valid,
    input  logic [5:0]  retire_gid,
    input  logic        shared,
    input  logic        upper_first
);

    logic [1:0]       write_turn;
    logic [1:0]       write_turn_next;
    logic             turn_next;
    logic [1:0]       write_request;
    logic [1:0][5:0]  write_address;
    logic [1:0][63:0] write_data;
    logic [1:0]       read_request;
    logic [1:0]       read_grant;
    logic [1:0][5:0]  read_address;
    logic [63:0]      read_data;
    logic [1:0][7:0]  stored_words;
    logic             turn;
    logic             read_priority;
    logic             paired;
    logic             same_backlog;
    logic             longer1;
    logic             first1;

    // write port: queue 0 in even cycles after reset
    assign turn_next = ~reset & ~turn;

    always_ff @(posedge clk) begin
        turn <= turn_next;
    end

    assign write_turn = {turn, ~turn};
    assign write_turn_next = {turn_next, ~turn_next};

    // read port
    // When both queues ask for rows of different grants, the row that comes first in the output's
    // order reads first, so that the beat that leaves next fills first. Two rows of one grant that
    // take two words a cycle each need a read in every cycle, so the queue with more words stored
    // reads first. Rows that take one word a cycle need a read in every other cycle, and the queue
    // served last yields.
    assign paired = row_k0[1:0] != 2'd0;
    assign same_backlog = stored_words[0] == stored_words[1];
    assign longer1 = stored_words[1] > stored_words[0];
    assign first1 = ~shared ? upper_first : (paired & ~same_backlog) ? longer1 : read_priority;
    assign read_grant[0] = read_request[0] & (~read_request[1] | ~first1);
    assign read_grant[1] = read_request[1] & (~read_request[0] | first1);

    always_ff @(posedge clk) begin
        if (reset) begin
            read_priority <= 1'b0;
        end else if (read_grant != 2'b00) begin
            read_priority <= read_grant[0];
        end
    end

    ubd_bank_ram u_ram_wrapper (
        .clk           (clk),
        .write_enable  (write_request[turn]),
        .write_address ({turn, write_address[turn]}),
        .write_data    (write_data[turn]),
        .read_enable   (read_grant != 2'b00),
        .read_address  ({read_grant[1], read_address[read_grant[1]]}),
        .read_data     (read_data)
    );

    ubd_queue u_queue0 (
        .clk               (clk),
        .reset             (reset),
        .descriptor_push   (descriptor_push0),
        .descriptor_gid    (descriptor_gid0),
        .descriptor_length (descriptor_length0),
        .descriptor_k      (descriptor_k0),
        .descriptor_index  (descriptor_index0),
        .descriptor_leaf   (descriptor_leaf0),
        .word_offer        (word_offer0),
        .word_push         (word_push0),
        .word_in           (word_in0),
        .bound_write       (bound_write0),
        .bound_value       (bound_value0),
        .burst_end         (burst_end0),
        .write_turn        (write_turn[0]),
        .write_turn_next   (write_turn_next[0]),
        .read_grant        (read_grant[0]),
        .read_data         (read_data),
        .row_loaded        (row_loaded0),
        .row_sending       (row_sending0),
        .drop_vector       (drop_vector),
        .eligible_vector   (eligible_vector),
        .ready_vector      (ready_vector),
        .row_eligible      (row_eligible0),
        .retire_valid      (retire_valid),
        .retire_gid        (retire_gid),
        .finish_ack        (finish_ack0),
        .queue_full        (queue_full0),
        .descriptor_full   (descriptor_full0),
        .write_request     (write_request[0]),
        .write_address     (write_address[0]),
        .write_data        (write_data[0]),
        .read_request      (read_request[0]),
        .read_address      (read_address[0]),
        .stored_words      (stored_words[0]),
        .lane_write        (lane_write0),
        .lane_index0       (lane_index00),
        .lane_index1       (lane_index10),
        .lane_tag0         (lane_tag00),
        .lane_tag1         (lane_tag10),
        .lane_data0        (lane_data00),
        .lane_data1        (lane_data10),
        .row_clear         (row_clear0),
        .row_active        (row_active0),
        .row_held          (row_held0),
        .row_starting      (row_starting0),
        .row_close_stored  (row_close_stored0),
        .row_close_waiting (row_close_waiting0),
        .row_gid           (row_gid0),
        .row_leader        (row_leader0),
        .row_leaf          (row_leaf0),
        .row_length        (row_length0),
        .row_k             (row_k0),
        .row_next_beat     (row_next_beat0),
        .row_urgent        (row_urgent0),
        .row_finished      (row_finished0),
        .row_start_beat    (row_start_beat0),
        .finish_valid      (finish_valid0),
        .finish_gid        (finish_gid0)
    );

    ubd_queue u_queue1 (
        .clk               (clk),
        .reset             (reset),
        .descriptor_push   (descriptor_push1),
        .descriptor_gid    (descriptor_gid1),
        .descriptor_length (descriptor_length1),
        .descriptor_k      (descriptor_k1),
        .descriptor_index  (descriptor_index1),
        .descriptor_leaf   (descriptor_leaf1),
        .word_offer        (word_offer1),
        .word_push         (word_push1),
        .word_in           (word_in1),
        .bound_write       (bound_write1),
        .bound_value       (bound_value1),
        .burst_end         (burst_end1),
        .write_turn        (write_turn[1]),
        .write_turn_next   (write_turn_next[1]),
        .read_grant        (read_grant[1]),
        .read_data         (read_data),
        .row_loaded        (row_loaded1),
        .row_sending       (row_sending1),
        .drop_vector       (drop_vector),
        .eligible_vector   (eligible_vector),
        .ready_vector      (ready_vector),
        .row_eligible      (row_eligible1),
        .retire_valid      (retire_valid),
        .retire_gid        (retire_gid),
        .finish_ack        (finish_ack1),
        .queue_full        (queue_full1),
        .descriptor_full   (descriptor_full1),
        .write_request     (write_request[1]),
        .write_address     (write_address[1]),
        .write_data        (write_data[1]),
        .read_request      (read_request[1]),
        .read_address      (read_address[1]),
        .stored_words      (stored_words[1]),
        .lane_write        (lane_write1),
        .lane_index0       (lane_index01),
        .lane_index1       (lane_index11),
        .lane_tag0         (lane_tag01),
        .lane_tag1         (lane_tag11),
        .lane_data0        (lane_data01),
        .lane_data1        (lane_data11),
        .row_clear         (row_clear1),
        .row_active        (row_active1),
        .row_held          (row_held1),
        .row_starting      (row_starting1),
        .row_close_stored  (row_close_stored1),
        .row_close_waiting (row_close_waiting1),
        .row_gid           (row_gid1),
        .row_leader        (row_leader1),
        .row_leaf          (row_leaf1),
        .row_length        (row_length1),
        .row_k             (row_k1),
        .row_next_beat     (row_next_beat1),
        .row_urgent        (row_urgent1),
        .row_finished      (row_finished1),
        .row_start_beat    (row_start_beat1),
        .finish_valid      (finish_valid1),
        .finish_gid        (finish_gid1)
    );

endmodule
