module ubd_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // bench timing
  localparam longint FCLK_PS = 1280;
  localparam longint LANE_LAUNCH_PS = 300;
  localparam longint CORE_LAUNCH_PS = 300;
  localparam int GC_LEAD_CYCLES = 64;
  localparam int GC_AFTER_STROBE_CYCLES = 10;
  localparam int REG_WAIT_LIMIT = 9;
  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int QUIET_TAIL = 400;
  localparam int DRAIN_LIMIT_CYCLES = 3000;
  localparam int PRINT_LIMIT = 30;
  localparam int SPARSE_PERIOD = 8;
  localparam real LATENCY_LIMIT = 20.0;
  localparam int PHASE_STEPS = 8;
  localparam int SWEEP_STEPS = 96;
  localparam int FINE_STEPS = 16;
  localparam int FINE_BELOW_PS = 12;
  localparam int FILLER_SLOTS = 4;
  localparam int FINE_FIRST = PHASE_STEPS + SWEEP_STEPS;
  localparam int ALL_STEPS = PHASE_STEPS + SWEEP_STEPS + FINE_STEPS;
  localparam int STEP_CAPACITY = 160;
  localparam real PORT_LATENCY_LIMIT = 19.51;
  localparam int STEP_CYCLES = 4;
  localparam int FULL_BANK_CYCLES = 8;
  localparam int FULL_BANK_SLOT_WORDS = 160;
  localparam int TIMED_RESETS = 17;
  localparam int BEAT_READY_CYCLES = 5;
  localparam int HEADER_TAKEN_CYCLES = 40;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_SWAP = 12'h001;
  localparam bit [11:0] REG_STATUS = 12'h002;
  localparam bit [11:0] REG_SYNC_WORD = 12'h003;
  localparam bit [11:0] REG_SYNC_LIMIT = 12'h004;
  localparam bit [11:0] REG_COUNTER = 12'h010;
  localparam bit [11:0] REG_MAP = 12'h100;
  localparam bit [31:0] BLOCK_ID = 32'h5542_4401;
  localparam bit [31:0] SYNC_RESET = 32'h1ACF_FC1D;
  localparam bit [31:0] SYNC_OTHER = 32'h5A3C_E297;
  localparam bit [31:0] CASE_MAGIC = 32'h5542_4443;
  localparam int CASE_WORDS = 1 << 20;

  // counters in address order
  localparam int C_SYNC = 0;
  localparam int C_CRC = 1;
  localparam int C_LEAF = 2;
  localparam int C_LENGTH = 3;
  localparam int C_LOSS = 4;
  localparam int C_MAP = 5;
  localparam int C_OVERFLOW = 6;
  localparam int C_GRANTS = 7;

  // outcomes allowed for a grant
  localparam int F_PASS = 1;
  localparam int F_LOSE = 2;
  localparam int F_DISCARD = 4;
  localparam int F_CUT = 8;

  // burst faults
  localparam int M_NONE = 0;
  localparam int M_NO_SYNC = 1;
  localparam int M_BAD_CRC = 2;
  localparam int M_WRONG_LEAF = 3;
  localparam int M_LENGTH = 4;
  localparam int M_BAD_CRC_LEAF = 5;
  localparam int M_LATE = 6;
  localparam int M_CUT = 7;
  localparam int M_FULL_FIFO = 8;

  // slots of the latency run
  localparam int L_LONG = 0;
  localparam int L_MIXED = 1;
  localparam int L_ONE_WORD = 2;
  localparam int L_WIDE = 3;
  localparam int LATENCY_KINDS = 4;

  logic core_clk = 1'b0;
  logic fclk [4];
  logic [127:0] lane_data [4];
  logic [3:0] lane_valid_pins [4];
  logic lane_slot [4];
  logic rst_core_n = 1'b0;
  logic rst_lane_n [4] = '{default: 1'b0};
  logic gc_sync = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [511:0] cl_data;
  wire [5:0] cl_tag;
  wire cl_valid;
  wire [4:0] cl_lanes;
  wire [15:0] scan_out;

  ubd dut (
           .core_clk(core_clk),
           .fclk0(fclk[0]),
           .fclk1(fclk[1]),
           .fclk2(fclk[2]),
           .fclk3(fclk[3]),
           .lg0_data(lane_data[0]),
           .lg1_data(lane_data[1]),
           .lg2_data(lane_data[2]),
           .lg3_data(lane_data[3]),
           .lg0_valid(lane_valid_pins[0]),
           .lg1_valid(lane_valid_pins[1]),
           .lg2_valid(lane_valid_pins[2]),
           .lg3_valid(lane_valid_pins[3]),
           .lg0_slot(lane_slot[0]),
           .lg1_slot(lane_slot[1]),
           .lg2_slot(lane_slot[2]),
           .lg3_slot(lane_slot[3]),
           .rst_core_n(rst_core_n),
           .rst_lg0_n(rst_lane_n[0]),
           .rst_lg1_n(rst_lane_n[1]),
           .rst_lg2_n(rst_lane_n[2]),
           .rst_lg3_n(rst_lane_n[3]),
           .gc_sync(gc_sync),
           .reg_req(reg_req),
           .reg_we(reg_we),
           .reg_addr(reg_addr),
           .reg_wdata(reg_wdata),
           .reg_ack(reg_ack),
           .reg_rdata(reg_rdata),
           .cl_data(cl_data),
           .cl_tag(cl_tag),
           .cl_valid(cl_valid),
           .cl_lanes(cl_lanes),
           .scan_clk(scan_clk),
           .scan_en(scan_en),
           .test_mode(test_mode),
           .scan_in(scan_in),
           .scan_out(scan_out)
           );

  typedef struct {
    int start;
    int length;
    int map;
    int map_slot;
    bit process;
    bit cycle_start;
    int gap;
    int sparse;
    bit [3:0][31:0] last_index;
    bit impure;
    int expect_done;
    int done;
    longint last_beat_ps;
    int phase_step;
    bit short_grants;
    int latency_kind;
    bit sweep;
    bit fine;
    bit filler;
    bit final_beats;
    int gc_lead_cycles;
  } slot_t;

  typedef struct {
    int slot;
    int leaf;
    int mask;
    int k;
    int W;
    int fates;
    int file_base;
    int beats;
    int outcome;
    bit [15:0][19:0] previous;
    bit [3:0][31:0] header_index;
    bit [3:0][31:0] payload_index;
    bit reset_loss;
    bit reset_timed;
    int header_fault;
    int header_fault_sub;
    longint end_ps;
    bit check_empty;
  } grant_t;

  typedef struct {
    int slot;
    int sub;
    int offset;
    bit [31:0] sync_word;
    bit [31:0] header;
    int uid;
    int file_base;
    int first;
    int step;
    int length;
    int grant;
  } burst_t;

  string test_name = "";
  real period_ns = 0.941;
  longint core_period_ps = 941;
  longint last_posedge_ps = 0;
  longint core_cycle = 0;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  int errors = 0;
  int scenario_errors = 0;
  bit finished = 1'b0;

  // scenario
  slot_t slots [$];
  grant_t grants [$];
  burst_t bursts [$];
  int leaf_queue [32][$];
  int last_on_sub [16];
  int slot_grants [$];
  int burst_offset [16];
  int fault [16];
  int fault_value [16];
  int decoys = 0;
  bit [31:0] sync_now = SYNC_RESET;
  int sync_limit_now = 8;
  int group_delay [4] = '{default: 0};
  bit [31:0] file_words [$];

  // grant maps written by the bench
  bit [31:0] map_entry [9][256];
  int map_size [9];
  int map_slots [9];
  int map_first [9][257];
  int first_map = 0;

  // rendered lane streams
  bit [31:0] lane_word [];
  bit lane_valid [];
  bit lane_strobe [];
  int content_length = 0;
  longint group_phase_ps [4] = '{130, 447, 785, 1143};
  longint first_cycle [4] = '{default: 0};
  bit lanes_running = 1'b0;
  int measure_from = -1;
  int measure_to = -1;
  longint measured_bits = 0;

  // run state
  bit watch_outputs = 1'b0;
  bit reg_busy = 1'b0;
  int reg_last_wait = 0;
  longint reg_ack_ps = 0;
  int core_reset_cycles = 0;
  int final_beats = 0;
  int final_beats_counted = 0;
  int data_beats = 0;
  int abort_beats = 0;
  bit measure_latency = 1'b0;
  real worst_latency = 0.0;
  int worst_slot = -1;
  int latency_slots = 0;

  // phase sweep of the forwarded clocks against core_clk, and idle words that move one group's
  // words a cycle later against the others
  bit groups_aligned = 1'b0;
  int gap_index [4][$];
  int gaps_passed [4] = '{default: 0};
  int phase_steps_used = 1;
  int phase_step_slot [STEP_CAPACITY] = '{default: 0};
  longint phase_target_ps [STEP_CAPACITY] = '{default: 0};
  bit phase_together [STEP_CAPACITY] = '{default: 1'b0};
  longint phase_shift_ps [STEP_CAPACITY][4] = '{default: '{default: 0}};
  longint phase_step_cycle [STEP_CAPACITY][4] = '{default: '{default: 0}};
  real step_worst [STEP_CAPACITY][LATENCY_KINDS] = '{default: '{default: 0.0}};
  int step_slots [STEP_CAPACITY][LATENCY_KINDS] = '{default: '{default: 0}};
  real worst_short_latency = 0.0;
  real worst_sweep_latency = 0.0;
  int worst_sweep_step = -1;
  int sweep_slots_measured = 0;
  real worst_fine_latency = 0.0;
  int worst_fine_step = -1;
  int fine_slots_measured = 0;
  int filler_slot = -1;
  int one_word_slots = 0;

  // single-subcarrier headers that met an empty descriptor FIFO, by phase step and kind of slot
  int single_headers [STEP_CAPACITY][LATENCY_KINDS] = '{default: '{default: 0}};
  int empty_headers [STEP_CAPACITY][LATENCY_KINDS] = '{default: '{default: 0}};

  // later cycles of a run on a second map, swapped in during the cycle that opens at request_slot
  int second_map_request_slot = -1;
  int second_map_request_word = 5;
  int later_map_request_slot [9] = '{default: -1};
  int counter_slack [8] = '{default: 0};

  // group reset sweep: slot, group, offset from the header launch in core cycles
  int reset_sweep_slot [$];
  int reset_sweep_group [$];
  real reset_sweep_offset [$];
  int reset_sweep_grant [$];
  int reset_loss_grants = 0;

  // LOSS_ERRORS read in a quiet slot before and after each reset timed to a one-word grant
  int loss_read_slot [$];
  int loss_read_value [$];

  // core resets timed to the header of a one-word grant: slot, grant, offset in core cycles
  int core_sweep_slot [$];
  int core_sweep_grant [$];
  real core_sweep_offset [$];
  int core_swap_slot = -1;

  // grants whose words meet a full bank, which may complete or abort
  int full_bank_grants [$];

  // counter polls around a header event: slot and counter
  int poll_slot [$];
  int poll_grant [$];
  int poll_increase [$];
  int expect_counter [8];
  int expect_counter_high [8];
  bit control_done = 1'b0;
  bit [31:0] case_memory [CASE_WORDS];
  bit [31:0] expected_memory [CASE_WORDS];

  int part_sizes [$];

  // first slot of each cycle, in cycle order
  int cycle_slot [$];
  int lane_reset_slot [4];
  int all_lanes_reset_slot = -1;
  bit [31:0] pattern [256];
  bit held_write_done = 1'b0;
  bit core_clock_stopped = 1'b0;
  longint watchdog_ps = 400_000_000;

  class bench_logic;

    function void fail(string message);
      errors++;
      if (errors <= PRINT_LIMIT)
        $display("ERROR %0t ps: %s", $time, message);
    endfunction

    function void scenario_error(string message);
      scenario_errors++;
      fail({"scenario: ", message});
    endfunction

    // random numbers independent of the simulator seed
    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    function int pick(int low, int high);
      bit [31:0] span;
      if (high <= low)
        return low;
      span = 32'(high - low + 1);
      return low + int'(random32() % span);
    endfunction

    function bit [31:0] mix32(bit [31:0] value);
      value ^= value >> 16;
      value *= 32'h7FEB_352D;
      value ^= value >> 15;
      value *= 32'h846C_A68B;
      value ^= value >> 16;
      return value;
    endfunction

    function bit [31:0] payload_word(int uid, int file_base, int w);
      if (file_base >= 0)
        return file_words[file_base + w];
      return mix32(32'(uid) * 32'h9E37_79B1 ^ mix32(32'(w) + 32'h6A09_E667));
    endfunction

    function bit [7:0] crc8(bit [23:0] data);
      bit [7:0] crc;
      bit feedback;
      crc = 8'h00;
      for (int i = 23; i >= 0; i--) begin
        feedback = crc[7] ^ data[i];
        crc = {crc[6:0], 1'b0};
        if (feedback)
          crc ^= 8'h07;
      end
      return crc;
    endfunction

    function bit [31:0] make_header(int leaf, int length);
      bit [23:0] upper;
      upper = {5'(leaf), 11'(length), 8'h00};
      return {upper, crc8(upper)};
    endfunction

    function int popcount16(int mask);
      int count;
      count = 0;
      for (int s = 0; s < 16; s++)
        count += (mask >> s) & 1;
      return count;
    endfunction

    function int first_lanes(int W);
      int spare;
      spare = (16 - W % 16) % 16;
      return 16 - spare;
    endfunction

    function int beat_count(int W);
      int spare;
      spare = (16 - W % 16) % 16;
      return (W + spare) / 16;
    endfunction

    // grant maps
    function void map_clear(int m);
      map_size[m] = 0;
      map_slots[m] = 0;
      map_first[m][0] = 0;
    endfunction

    function void map_add(int m, int leaf, int mask);
      map_entry[m][map_size[m]] = 32'(leaf & 31) | (32'(mask & 16'hFFFF) << 5);
      map_size[m]++;
    endfunction

    function void map_close_slot(int m);
      map_entry[m][map_size[m] - 1][21] = 1'b1;
      map_slots[m]++;
      map_first[m][map_slots[m]] = map_size[m];
    endfunction

    function void map_close(int m);
      map_entry[m][map_size[m] - 1][22] = 1'b1;
    endfunction

    // one slot of single-subcarrier grants, leaf of subcarrier s from leaf_base + s
    function void map_singles(int m, int leaf_base);
      for (int s = 0; s < 16; s++)
        map_add(m, (leaf_base + s) % 32, 1 << s);
      map_close_slot(m);
    endfunction

    // one slot of grants over a random permutation of the subcarriers, with distinct leaves
    function void map_partition(int m, bit random_leaves, int leaf_base);
      int order [32];
      int leaves [32];
      int position;
      int mask;
      shuffle(order, 16);
      shuffle(leaves, 32);
      position = 0;
      foreach (part_sizes[i]) begin
        mask = 0;
        for (int c = 0; c < part_sizes[i]; c++) begin
          mask |= 1 << order[position];
          position++;
        end
        map_add(m, random_leaves ? leaves[i] : (leaf_base + i) % 32, mask);
      end
      map_close_slot(m);
    endfunction

    // sizes of count parts that cover total subcarriers, at random
    function void random_parts(int total, int count);
      part_sizes.delete();
      for (int i = 0; i < count; i++)
        part_sizes.push_back(1);
      for (int left = total - count; left > 0; left--)
        part_sizes[pick(0, count - 1)]++;
    endfunction

    function void shuffle(ref int values [32], input int count);
      int swap_with;
      int held;
      for (int i = 0; i < count; i++)
        values[i] = i;
      for (int i = count - 1; i > 0; i--) begin
        swap_with = pick(0, i);
        held = values[i];
        values[i] = values[swap_with];
        values[swap_with] = held;
      end
    endfunction

    // scenario building
    function int add_slot(int length, int map, int map_slot, bit process);
      slot_t slot;
      int n;
      slot = '{default: 0};
      n = slots.size();
      slot.start = (n == 0) ? 0 : slots[n - 1].start + slots[n - 1].length;
      slot.length = length;
      slot.map = map;
      slot.map_slot = map_slot;
      slot.process = process && map >= 0;
      slot.cycle_start = slot.process && map_slot == 0;
      slot.last_beat_ps = 0;
      slots.push_back(slot);
      return n;
    endfunction

    function bit slot_valid(int n, int s, int rel);
      int gap;
      gap = slots[n].gap;
      if (((slots[n].sparse >> s) & 1) != 0)
        return (rel % SPARSE_PERIOD) == 0;
      if (gap == 0 || rel == 0)
        return 1'b1;
      return ((rel + s) % gap) != 0;
    endfunction

    function int valid_words(int n, int s);
      int count;
      count = 0;
      for (int rel = 0; rel < slots[n].length; rel++)
        count += slot_valid(n, s, rel);
      return count;
    endfunction

    function int new_grant(int n, int leaf, int mask);
      grant_t grant;
      int gi;
      grant = '{default: 0};
      gi = grants.size();
      grant.slot = n;
      grant.leaf = leaf;
      grant.mask = mask;
      grant.k = popcount16(mask);
      grant.W = 1;
      grant.fates = slots[n].process ? F_PASS : 0;
      grant.file_base = -1;
      if (slots[n].process) begin
        for (int s = 0; s < 16; s++)
          if (mask[s]) begin
            grant.previous[s] = 20'(last_on_sub[s]);
            last_on_sub[s] = gi + 1;
          end
        leaf_queue[leaf].push_back(gi);
      end
      grants.push_back(grant);
      return gi;
    endfunction

    // grants of slot n in map order, overlapping ones dropped as the walk drops them
    function void make_grants(int n);
      int m;
      int used;
      bit [31:0] entry;
      int mask;
      slot_grants.delete();
      m = slots[n].map;
      if (m < 0)
        return;
      used = 0;
      for (int e = map_first[m][slots[n].map_slot]; e < map_first[m][slots[n].map_slot + 1]; e++) begin
        entry = map_entry[m][e];
        mask = int'(entry[20:5]);
        if (mask == 0)
          continue;
        if ((mask & used) != 0) begin
          if (slots[n].process)
            expect_counter[C_MAP]++;
          continue;
        end
        used |= mask;
        slot_grants.push_back(new_grant(n, int'(entry[4:0]), mask));
      end
    endfunction

    function int share_of(int first, int step, int length);
      if (length <= first)
        return 0;
      return (length - first + step - 1) / step;
    endfunction

    function void add_burst(int n, int s, int offset, int gi, int first, int step, int leaf_field,
                            int length_field, bit [7:0] crc_flip, bit overrun);
      burst_t burst;
      int fields;
      burst = '{default: 0};
      burst.slot = n;
      burst.sub = s;
      burst.offset = offset;
      burst.sync_word = sync_now;
      burst.header = make_header(leaf_field, length_field) ^ {24'h0, crc_flip};
      burst.grant = gi;
      burst.uid = (gi >= 0) ? gi : 1000000 + decoys;
      burst.file_base = (gi >= 0) ? grants[gi].file_base : -1;
      burst.first = first;
      burst.step = step;
      burst.length = length_field;
      fields = 3 + share_of(first, step, length_field);
      if (!overrun && offset + 32 * fields > 32 * valid_words(n, s))
        scenario_error($sformatf("burst on subcarrier %0d does not fit slot %0d", s, n));
      bursts.push_back(burst);
    endfunction

    function void add_decoy(int n, int s, int offset);
      int length;
      length = pick(1, 12);
      if (offset + 32 * (3 + length) > 32 * valid_words(n, s))
        length = 1;
      add_burst(n, s, offset, -1, 0, 1, pick(0, 31), length, 8'h00, 1'b0);
      decoys++;
    endfunction

    // bursts of grant gi at burst_offset, with the faults set for its subcarriers
    function void emit_grant(int gi);
      int n;
      int j;
      int k;
      int leaf;
      int W;
      n = grants[gi].slot;
      k = grants[gi].k;
      leaf = grants[gi].leaf;
      W = grants[gi].W;
      j = 0;
      for (int s = 0; s < 16; s++) begin
        if (!grants[gi].mask[s])
          continue;
        if (fault[s] != M_NONE && grants[gi].header_fault == M_NONE) begin
          grants[gi].header_fault = fault[s];
          grants[gi].header_fault_sub = s;
        end
        case (fault[s])
          M_NO_SYNC: ;
          M_BAD_CRC: add_burst(n, s, burst_offset[s], gi, j, k, leaf, W, 8'h01, 1'b0);
          M_WRONG_LEAF: add_burst(n, s, burst_offset[s], gi, j, k, leaf ^ fault_value[s], W, 8'h00, 1'b0);
          M_LENGTH: add_burst(n, s, burst_offset[s], gi, j, k, leaf, fault_value[s], 8'h00, 1'b0);
          M_BAD_CRC_LEAF: add_burst(n, s, burst_offset[s], gi, j, k, leaf ^ fault_value[s], W, 8'h80, 1'b0);
          M_LATE: add_burst(n, s, fault_value[s], gi, j, k, leaf, W, 8'h00, 1'b0);
          M_CUT: add_burst(n, s, burst_offset[s], gi, j, k, leaf, W, 8'h00, 1'b1);
          default: add_burst(n, s, burst_offset[s], gi, j, k, leaf, W, 8'h00, grants[gi].fates == F_LOSE);
        endcase
        j++;
      end
      for (int s = 0; s < 16; s++) begin
        fault[s] = M_NONE;
        fault_value[s] = 0;
      end
    endfunction

    // offsets up to max_offset bits and a length that fills the slot up to slack words
    function void plan_fill(int gi, int max_offset, int slack);
      int n;
      int room;
      int share;
      int k;
      int W;
      n = grants[gi].slot;
      k = grants[gi].k;
      room = 1 << 30;
      for (int s = 0; s < 16; s++) begin
        if (!grants[gi].mask[s])
          continue;
        burst_offset[s] = pick(0, max_offset);
        if (valid_words(n, s) - 3 - (burst_offset[s] + 31) / 32 < room)
          room = valid_words(n, s) - 3 - (burst_offset[s] + 31) / 32;
      end
      if (room < 1)
        scenario_error($sformatf("slot %0d too short for its grants", n));
      share = room - pick(0, slack);
      if (share < 1)
        share = 1;
      W = k * share - pick(0, k - 1);
      if (W > 2047)
        W = 2047;
      if (W < 1)
        W = 1;
      grants[gi].W = W;
    endfunction

    // words a slot needs for grant gi at burst_offset
    function int words_needed(int gi);
      int need;
      int j;
      int words;
      need = 0;
      j = 0;
      for (int s = 0; s < 16; s++) begin
        if (!grants[gi].mask[s])
          continue;
        words = (burst_offset[s] + 31) / 32 + 3 + share_of(j, grants[gi].k, grants[gi].W);
        if (words > need)
          need = words;
        j++;
      end
      return need;
    endfunction

    // length of slot n so that every subcarrier has need valid words
    function void fit_length(int n, int need, int minimum);
      int shortest;
      slots[n].length = (need > minimum) ? need : minimum;
      forever begin
        shortest = 1 << 30;
        for (int s = 0; s < 16; s++)
          if (valid_words(n, s) < shortest)
            shortest = valid_words(n, s);
        if (shortest >= need)
          break;
        slots[n].length++;
      end
    endfunction

    function void preroll();
      int n;
      n = add_slot(96, -1, 0, 1'b0);
      add_decoy(n, 3, 40);
      add_decoy(n, 9, 0);
      add_decoy(n, 14, 100);
      void'(add_slot(96, -1, 0, 1'b0));
    endfunction

    // rendering of the lane streams
    function bit [31:0] burst_field(int bi, int index);
      int fields;
      int w;
      fields = 3 + share_of(bursts[bi].first, bursts[bi].step, bursts[bi].length);
      if (index < 0 || index >= fields)
        return 32'h0;
      if (index < 2)
        return bursts[bi].sync_word;
      if (index == 2)
        return bursts[bi].header;
      w = bursts[bi].first + bursts[bi].step * (index - 3);
      return payload_word(bursts[bi].uid, bursts[bi].file_base, w);
    endfunction

    function void place_burst(int bi);
      int n;
      int s;
      int g;
      int base;
      int fields;
      int v;
      int index;
      int above;
      int shift;
      int header_word;
      int payload_word_end;
      longint position;
      bit [63:0] pair;
      n = bursts[bi].slot;
      s = bursts[bi].sub;
      g = s / 4;
      base = slots[n].start + group_delay[g];
      fields = 3 + share_of(bursts[bi].first, bursts[bi].step, bursts[bi].length);
      header_word = (bursts[bi].offset + 3 * 32 - 1) / 32;
      payload_word_end = (fields > 3) ? (bursts[bi].offset + 32 * fields - 1) / 32 : -1;
      v = 0;
      for (int rel = 0; rel < slots[n].length; rel++) begin
        if (!slot_valid(n, s, rel))
          continue;
        index = base + rel;
        position = longint'(32) * v - bursts[bi].offset;
        if (position > -32 && position < 32 * fields) begin
          above = (position >= 0) ? int'(position / 32) : -1;
          shift = int'(position - 32 * above);
          pair = {burst_field(bi, above), burst_field(bi, above + 1)};
          lane_word[index * 16 + s] |= pair[63 - shift -: 32];
        end
        if (bursts[bi].grant >= 0) begin
          if (v == header_word && grants[bursts[bi].grant].header_index[g] < 32'(index + 1))
            grants[bursts[bi].grant].header_index[g] = 32'(index + 1);
          if (v == payload_word_end && grants[bursts[bi].grant].payload_index[g] < 32'(index + 1))
            grants[bursts[bi].grant].payload_index[g] = 32'(index + 1);
          if ((v == payload_word_end || (payload_word_end >= 0 && rel == slots[n].length - 1 && v < payload_word_end))
              && slots[n].last_index[g] < 32'(index + 1))
            slots[n].last_index[g] = 32'(index + 1);
        end
        v++;
      end
    endfunction

    function void render();
      int last_end;
      int base;
      int index;
      int delay_max;
      delay_max = 0;
      for (int g = 0; g < 4; g++)
        if (group_delay[g] > delay_max)
          delay_max = group_delay[g];
      last_end = slots[slots.size() - 1].start + slots[slots.size() - 1].length;
      content_length = last_end + delay_max + QUIET_TAIL;
      lane_word = new[content_length * 16];
      lane_valid = new[content_length * 16];
      lane_strobe = new[content_length * 4];
      for (int i = 0; i < content_length * 16; i++) begin
        lane_word[i] = 32'h0;
        lane_valid[i] = 1'b0;
      end
      for (int i = 0; i < content_length * 4; i++)
        lane_strobe[i] = 1'b0;
      for (int g = 0; g < 4; g++)
        for (int i = last_end + group_delay[g]; i < content_length; i++)
          for (int s = 4 * g; s < 4 * g + 4; s++)
            lane_valid[i * 16 + s] = 1'b1;
      foreach (slots[n]) begin
        for (int s = 0; s < 16; s++) begin
          base = slots[n].start + group_delay[s / 4];
          for (int rel = 0; rel < slots[n].length; rel++) begin
            index = base + rel;
            lane_valid[index * 16 + s] = slot_valid(n, s, rel);
            lane_word[index * 16 + s] = lane_valid[index * 16 + s] ? 32'h0 : mix32(32'(index * 16 + s) ^ 32'hDEAD_0000);
          end
        end
        for (int g = 0; g < 4; g++)
          lane_strobe[(slots[n].start + group_delay[g]) * 4 + g] = 1'b1;
      end
      foreach (bursts[bi])
        place_burst(bi);
    endfunction

    // last payload words of consecutive slots at least 24 words apart, which the latency limit needs
    function void check_slot_spacing();
      int previous;
      int last;
      previous = -1;
      foreach (slots[n]) begin
        if (!slots[n].process)
          continue;
        last = 0;
        for (int g = 0; g < 4; g++)
          if (int'(slots[n].last_index[g]) > last)
            last = int'(slots[n].last_index[g]);
        if (last == 0)
          continue;
        if (previous >= 0 && last - previous < 24)
          scenario_error($sformatf("slot %0d ends %0d words after the slot before", n, last - previous));
        previous = last;
      end
    endfunction

    // expected outcome bookkeeping once the scenario is complete
    function void finalize();
      foreach (grants[gi]) begin
        if (grants[gi].fates == 0)
          continue;
        if (grants[gi].fates == F_PASS)
          slots[grants[gi].slot].expect_done++;
        else
          slots[grants[gi].slot].impure = 1'b1;
      end
    endfunction

    // times at the pins
    function longint edge_ps(int g, longint c);
      return group_phase_ps[g] + c * FCLK_PS + phase_shift(g, c);
    endfunction

    // idle words of group g before its word index
    function int lane_lag(int g, int index);
      int lag;
      lag = 0;
      foreach (gap_index[g][i])
        if (gap_index[g][i] <= index)
          lag++;
      return lag;
    endfunction

    // fclk cycle of group g that carries the strobe of phase step p
    function longint step_cycle(int g, int p);
      int index;
      index = slots[phase_step_slot[p]].start + group_delay[g];
      return first_cycle[g] + index + lane_lag(g, index);
    endfunction

    // delay of every fclk edge from the strobe of a phase step's first slot on
    function longint phase_shift(int g, longint c);
      if (!lanes_running)
        return 0;
      for (int p = phase_steps_used - 1; p >= 1; p--)
        if (c >= phase_step_cycle[p][g])
          return phase_shift_ps[p][g];
      return 0;
    endfunction

    // Each step meets core_clk at its target phase against step 0, so the fclk cycle before its first
    // strobe is stretched by less than a core period. A step that puts the groups together also
    // delays each group's edges onto those of group 3, the latest, so that all sixteen subcarriers
    // bring their words at the same instant.
    function void plan_phase_steps();
      longint span;
      longint shift;
      if (phase_steps_used > STEP_CAPACITY)
        scenario_error($sformatf("%0d phase steps, more than the %0d that the bench holds", phase_steps_used,
                                 STEP_CAPACITY));
      for (int p = 0; p < phase_steps_used; p++)
        for (int g = 0; g < 4; g++)
          phase_step_cycle[p][g] = step_cycle(g, p);
      for (int g = 0; g < 4; g++)
        phase_shift_ps[0][g] = 0;
      for (int p = 1; p < phase_steps_used; p++) begin
        span = (phase_step_cycle[p][3] - phase_step_cycle[0][3]) * FCLK_PS;
        shift = phase_shift_ps[p - 1][3];
        shift += ((phase_target_ps[p] - span - shift) % core_period_ps + core_period_ps) % core_period_ps;
        for (int g = 0; g < 4; g++) begin
          phase_shift_ps[p][g] = shift;
          if (phase_together[p])
            phase_shift_ps[p][g] += group_phase_ps[3] - group_phase_ps[g] +
                                    (phase_step_cycle[p][3] - phase_step_cycle[p][g]) * FCLK_PS;
          if (phase_shift_ps[p][g] < phase_shift_ps[p - 1][g])
            scenario_error($sformatf("phase step %0d moves group %0d back in time", p, g));
        end
      end
    endfunction

    function longint index_ps(int g, int index);
      return edge_ps(g, first_cycle[g] + index + lane_lag(g, index));
    endfunction

    function longint strobe_ps(int n, int g);
      return index_ps(g, slots[n].start + group_delay[g]) + LANE_LAUNCH_PS;
    endfunction

    function longint slot_end_ps(int n);
      longint latest;
      latest = 0;
      for (int g = 0; g < 4; g++)
        if (index_ps(g, slots[n].start + slots[n].length + group_delay[g]) > latest)
          latest = index_ps(g, slots[n].start + slots[n].length + group_delay[g]);
      return latest;
    endfunction

    // The walk runs up to three slots ahead of the lanes and applies a swap when it wraps from the
    // end_of_map entry to entry 0 (Interface of the upstream burst demapper, Map swap), so it may
    // wrap into the first slot n of the next map as soon as slot n - 4 has opened. A swap that the
    // bench expects from slot n on must be acknowledged before slot n - 4 reaches the pins of any
    // group. n is the first slot after request_slot that runs on another map.
    function void check_swap_request(int request_slot, longint ack_ps);
      int n;
      longint deadline;
      n = request_slot + 1;
      while (n < slots.size() && (slots[n].map < 0 || slots[n].map == slots[request_slot].map))
        n++;
      if (n == slots.size() || n < 4) begin
        scenario_error($sformatf("swap requested in slot %0d without a slot of another map at least four slots later",
                                 request_slot));
        return;
      end
      deadline = strobe_ps(n - 4, 0);
      for (int g = 1; g < 4; g++)
        if (strobe_ps(n - 4, g) < deadline)
          deadline = strobe_ps(n - 4, g);
      if (ack_ps >= deadline)
        scenario_error($sformatf("swap for slot %0d acknowledged at %0d ps, after slot %0d reached the pins at %0d ps%s", n,
                                 ack_ps, n - 4, deadline, ": the walk may wrap into that slot on the old map"));
    endfunction

    // expected beats
    function bit [31:0] expected_word(int gi, int w);
      return payload_word(gi, grants[gi].file_base, w);
    endfunction

    function bit [511:0] expected_data(int gi, int beat);
      bit [511:0] data;
      int spare;
      int w;
      data = '0;
      spare = 16 - first_lanes(grants[gi].W);
      for (int m = 0; m < 16; m++) begin
        w = 16 * beat + m - spare;
        if (w >= 0 && w < grants[gi].W)
          data[32 * m +: 32] = expected_word(gi, w);
      end
      return data;
    endfunction

    function int expected_lanes(int gi, int beat);
      return (beat == 0) ? first_lanes(grants[gi].W) : 16;
    endfunction

    function string grant_name(int gi);
      return $sformatf("grant %0d (leaf %0d, mask %04h, W %0d, slot %0d)", gi, grants[gi].leaf, grants[gi].mask,
                       grants[gi].W, grants[gi].slot);
    endfunction

    function string fault_text(int kind);
      case (kind)
        M_NO_SYNC: return "has no sync field";
        M_BAD_CRC: return "fails its CRC";
        M_WRONG_LEAF: return "names another leaf";
        M_LENGTH: return "carries another length";
        M_BAD_CRC_LEAF: return "fails its CRC and names another leaf";
        M_LATE: return "has its sync field past SYNC_LIMIT";
        M_CUT: return "comes after the next strobe";
        M_FULL_FIFO: return "meets a full descriptor FIFO";
        default: return "passes";
      endcase
    endfunction

    function longint header_done_ps(int gi);
      longint latest;
      latest = 0;
      for (int g = 0; g < 4; g++)
        if (grants[gi].header_index[g] != 0 && index_ps(g, int'(grants[gi].header_index[g]) - 1) > latest)
          latest = index_ps(g, int'(grants[gi].header_index[g]) - 1);
      return latest;
    endfunction

    // The earlier grant of the leaf of grant gi had not ended when gi's last header reached the pins,
    // so gi waited for it (Interface, Order).
    function bit leaf_waited(int gi);
      for (int earlier = gi - 1; earlier >= 0; earlier--)
        if (grants[earlier].leaf == grants[gi].leaf && grants[earlier].fates != 0)
          return grants[earlier].end_ps == 0 || grants[earlier].end_ps > header_done_ps(gi);
      return 1'b0;
    endfunction

    // order checks on the first beat of a grant
    // A single-subcarrier grant may pass a previous single-subcarrier grant on its subcarrier that
    // waits for an earlier grant of its leaf.
    function void first_beat_checks(int gi);
      int previous;
      for (int s = 0; s < 16; s++) begin
        if (!grants[gi].mask[s])
          continue;
        previous = int'(grants[gi].previous[s]) - 1;
        if (previous >= 0 && grants[gi].k == 1 && grants[previous].k == 1 && leaf_waited(previous))
          continue;
        if (previous >= 0 && grants[previous].outcome == 0 && (grants[previous].fates & (F_DISCARD | F_CUT)) == 0)
          fail($sformatf("%s sent a beat before %s on subcarrier %0d had ended", grant_name(gi),
                         grant_name(previous), s));
      end
      if (last_posedge_ps <= header_done_ps(gi))
        fail($sformatf("%s sent a beat before all its headers reached the pins", grant_name(gi)));
    endfunction

    // Time from which the beat of grant gi surely waits complete and may send, 0 when the bench cannot
    // be sure. Only a single-subcarrier grant of fewer than 16 words counts, since it is never urgent
    // while the next grant on its subcarrier has no header at the pins: its queue then holds fewer than
    // the 16 words of its share. The previous grant on its subcarrier and the earlier grant of its leaf
    // must have ended before its header reached the pins, so that no word waits in the queue. The beat
    // is then complete 5 cycles after its last word reached the pins, and the grant may send 40 cycles
    // after its header did (Interface, Order and Header checks).
    function longint single_ready_ps(int gi);
      int s;
      int g;
      int previous;
      longint header_ps;
      longint last_ps;
      if (grants[gi].k != 1 || grants[gi].W >= 16 || grants[gi].fates != F_PASS || grants[gi].header_fault != M_NONE ||
          grants[gi].beats != 0 || grants[gi].outcome != 0)
        return 0;
      s = $clog2(grants[gi].mask);
      g = s / 4;
      if (grants[gi].header_index[g] == 0 || grants[gi].payload_index[g] == 0)
        return 0;
      header_ps = index_ps(g, int'(grants[gi].header_index[g]) - 1);
      last_ps = index_ps(g, int'(grants[gi].payload_index[g]) - 1);
      previous = int'(grants[gi].previous[s]) - 1;
      if (previous >= 0 && (grants[previous].end_ps == 0 || grants[previous].end_ps >= header_ps))
        return 0;
      if (leaf_waited(gi))
        return 0;
      for (int later = gi + 1; later < grants.size(); later++) begin
        if (grants[later].fates == 0 || !grants[later].mask[s])
          continue;
        if (strobe_ps(grants[later].slot, g) > last_posedge_ps)
          break;
        if (grants[later].header_index[g] != 0 &&
            index_ps(g, int'(grants[later].header_index[g]) - 1) <= last_posedge_ps)
          return 0;
      end
      if (header_ps + HEADER_TAKEN_CYCLES * core_period_ps > last_ps + BEAT_READY_CYCLES * core_period_ps)
        return header_ps + HEADER_TAKEN_CYCLES * core_period_ps;
      return last_ps + BEAT_READY_CYCLES * core_period_ps;
    endfunction

    // An abort beat goes in age order with the grants of its slot that are not urgent (Interface,
    // Order), so it must not leave while an older grant of its slot surely waits with a complete beat.
    function void abort_order_checks(int gi);
      int waiting;
      int first;
      longint ready_ps;
      longint earliest;
      waiting = 0;
      first = -1;
      earliest = 0;
      for (int older = gi - 1; older >= 0 && grants[older].slot == grants[gi].slot; older--) begin
        ready_ps = single_ready_ps(older);
        if (ready_ps == 0 || last_posedge_ps < ready_ps)
          continue;
        waiting++;
        if (first < 0 || ready_ps <= earliest) begin
          first = older;
          earliest = ready_ps;
        end
      end
      if (waiting != 0)
        fail($sformatf("abort beat of %s left %0.2f cycles after the beat of the older %s was ready (%0d older %s)",
                       grant_name(gi), real'(last_posedge_ps - earliest) / real'(core_period_ps), grant_name(first),
                       waiting, waiting == 1 ? "grant waits" : "grants wait"));
    endfunction

    // The header of grant gi on subcarrier s meets an empty descriptor FIFO when the previous grant on s
    // has sent its final beat before the header's word was launched at the pins, since a grant leaves
    // its FIFO at the end of the cycle after its final beat and a header is checked no earlier than
    // two cycles after its launch, or when a reset ended the previous grant. A header that never came
    // is taken at the next strobe.
    function bit header_after_previous(int gi, int s);
      int g;
      int n;
      int previous;
      longint header_ps;
      g = s / 4;
      n = grants[gi].slot;
      if (grants[gi].header_index[g] != 0)
        header_ps = index_ps(g, int'(grants[gi].header_index[g]) - 1);
      else if (n + 1 < slots.size())
        header_ps = index_ps(g, slots[n + 1].start + group_delay[g]);
      else
        return 1'b0;
      previous = int'(grants[gi].previous[s]) - 1;
      if (previous < 0)
        return 1'b1;

      // a reset that ended the previous grant without a beat cleared the FIFO
      if (grants[previous].end_ps == 0 && (grants[previous].outcome == F_CUT || grants[previous].reset_loss ||
                                           grants[previous].reset_timed))
        return 1'b1;
      return grants[previous].end_ps != 0 && grants[previous].end_ps < header_ps;
    endfunction

    function void empty_fifo_checks();
      foreach (grants[gi]) begin
        if (!grants[gi].check_empty)
          continue;
        for (int s = 0; s < 16; s++)
          if (grants[gi].mask[s] && !header_after_previous(gi, s))
            fail($sformatf("%s: its header on subcarrier %0d may have met a queued descriptor", grant_name(gi), s));
      end
    endfunction

    // Every single-subcarrier header of the latency run is counted, and those of one-word slots must
    // meet an empty FIFO, since only there does the row start without the idle cycle.
    function void count_empty_headers();
      int n;
      int p;
      int kind;
      bit empty;
      foreach (grants[gi]) begin
        n = grants[gi].slot;
        if (grants[gi].k != 1 || !slots[n].process || slots[n].filler)
          continue;
        p = slots[n].phase_step;
        kind = slots[n].latency_kind;
        empty = header_after_previous(gi, $clog2(grants[gi].mask));
        single_headers[p][kind]++;
        empty_headers[p][kind] += empty;
        if (kind == L_ONE_WORD && !empty)
          fail($sformatf("%s: one-word grant whose header may have met a queued descriptor", grant_name(gi)));
      end
    endfunction

    function void resolve(int gi, int outcome);
      grants[gi].outcome = outcome;
      if (outcome != F_DISCARD)
        grants[gi].end_ps = last_posedge_ps;
      void'(leaf_queue[grants[gi].leaf].pop_front());
    endfunction

    // fclk edge that launches the last payload bit of slot n on its slowest subcarrier, 0 if none
    function longint slot_launch_ps(int n);
      longint launch;
      launch = 0;
      for (int g = 0; g < 4; g++)
        if (slots[n].last_index[g] != 0 && index_ps(g, int'(slots[n].last_index[g]) - 1) > launch)
          launch = index_ps(g, int'(slots[n].last_index[g]) - 1);
      return launch;
    endfunction

    function void grant_completed(int gi);
      int n;
      int step;
      int kind;
      longint launch;
      real latency;
      n = grants[gi].slot;
      slots[n].done++;
      if (last_posedge_ps > slots[n].last_beat_ps)
        slots[n].last_beat_ps = last_posedge_ps;
      if (slots[n].short_grants)
        short_grant_beat(gi);
      if (slots[n].impure || slots[n].done != slots[n].expect_done)
        return;
      launch = slot_launch_ps(n);
      if (launch == 0)
        return;
      latency = real'(slots[n].last_beat_ps - launch) / real'(core_period_ps);
      if ($test$plusargs("trace"))
        $display("trace %0t ps: slot %0d latency %0.2f (launch %0t, last beat %0t, %s)", $time, n, latency, launch,
                 slots[n].last_beat_ps, grant_name(gi));
      if (slots[n].filler || slots[n].final_beats)
        return;
      if (slots[n].fine) begin
        fine_slots_measured++;
        step_slots[slots[n].phase_step][L_ONE_WORD]++;
        step_worst[slots[n].phase_step][L_ONE_WORD] = latency;
        if (latency > worst_fine_latency) begin
          worst_fine_latency = latency;
          worst_fine_step = slots[n].phase_step;
        end
        return;
      end
      if (slots[n].sweep) begin
        sweep_slots_measured++;
        step_slots[slots[n].phase_step][L_ONE_WORD]++;
        step_worst[slots[n].phase_step][L_ONE_WORD] = latency;
        if (latency > worst_sweep_latency) begin
          worst_sweep_latency = latency;
          worst_sweep_step = slots[n].phase_step;
        end
        return;
      end
      latency_slots++;
      if (latency > worst_latency) begin
        worst_latency = latency;
        worst_slot = n;
      end
      step = slots[n].phase_step;
      kind = slots[n].latency_kind;
      step_slots[step][kind]++;
      if (latency > step_worst[step][kind])
        step_worst[step][kind] = latency;
      if (slots[n].short_grants && latency > worst_short_latency)
        worst_short_latency = latency;
    endfunction

    // every beat of a short-grant slot within the limit
    function void short_grant_beat(int gi);
      real latency;
      latency = real'(last_posedge_ps - slot_launch_ps(grants[gi].slot)) / real'(core_period_ps);
      if ($test$plusargs("trace"))
        $display("trace %0t ps: %s final beat %0.2f cycles after the slot's last word", $time, grant_name(gi), latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("%s: final beat %0.2f cycles after the slot's last word, above %0.1f", grant_name(gi), latency,
                       LATENCY_LIMIT));
    endfunction

    // the output must be idle from the last word of a short-grant slot until its last beat
    function void idle_around_short_grants(int n);
      if (n + 1 < slots.size() && slots[n + 1].short_grants && last_posedge_ps > slot_launch_ps(n + 1))
        fail($sformatf("slot %0d sent a beat after the last word of the short grants of slot %0d", n, n + 1));
      if (n > 0 && slots[n - 1].short_grants && slots[n - 1].done < slots[n - 1].expect_done)
        fail($sformatf("slot %0d sent a beat before the short grants of slot %0d had ended", n, n - 1));
    endfunction

    function string beat_difference(int gi, int beat, int lanes, bit last, bit [511:0] data);
      bit [511:0] expected;
      expected = expected_data(gi, beat);
      if (lanes != expected_lanes(gi, beat) || last != (beat == beat_count(grants[gi].W) - 1))
        return $sformatf("beat %0d of %0d: lanes %0d last %0d, expected lanes %0d last %0d", beat,
                         beat_count(grants[gi].W), lanes, last, expected_lanes(gi, beat),
                         beat == beat_count(grants[gi].W) - 1);
      for (int m = 0; m < 16; m++)
        if (data[32 * m +: 32] != expected[32 * m +: 32])
          return $sformatf("beat %0d of %0d: lane %0d holds %08h, expected %08h", beat, beat_count(grants[gi].W), m,
                           data[32 * m +: 32], expected[32 * m +: 32]);
      return "";
    endfunction

    function void take_beat(int leaf, bit last, int lanes, bit [511:0] data);
      int gi;
      string difference;
      if (last)
        final_beats++;
      if (lanes == 0) begin
        abort_beats++;
        if (!last || data != '0)
          fail($sformatf("abort beat of leaf %0d with last %0d and data not zero", leaf, last));
      end else begin
        data_beats++;
        if (lanes > 16)
          fail($sformatf("beat of leaf %0d with cl_lanes %0d", leaf, lanes));
      end
      forever begin
        if (leaf_queue[leaf].size() == 0) begin
          fail($sformatf("unexpected beat of leaf %0d (lanes %0d, last %0d)", leaf, lanes, last));
          return;
        end
        gi = leaf_queue[leaf][0];
        if (lanes == 0) begin
          if ((grants[gi].fates & F_LOSE) != 0) begin
            if (grants[gi].beats == 0)
              first_beat_checks(gi);
            abort_order_checks(gi);
            resolve(gi, F_LOSE);
            return;
          end
          if ((grants[gi].fates & F_DISCARD) != 0 && grants[gi].beats == 0) begin
            resolve(gi, F_DISCARD);
            continue;
          end
          fail($sformatf("abort beat for %s after %0d beats", grant_name(gi), grants[gi].beats));
          resolve(gi, F_LOSE);
          return;
        end
        difference = beat_difference(gi, grants[gi].beats, lanes, last, data);
        if (difference == "") begin
          if (grants[gi].header_fault != M_NONE)
            fail($sformatf("data beat %0d of %s, whose header on subcarrier %0d %s", grants[gi].beats, grant_name(gi),
                           grants[gi].header_fault_sub, fault_text(grants[gi].header_fault)));
          if (grants[gi].beats == 0)
            first_beat_checks(gi);
          idle_around_short_grants(grants[gi].slot);
          grants[gi].beats++;
          if (last) begin
            if ((grants[gi].fates & (F_PASS | F_CUT)) == 0)
              fail($sformatf("%s completed, expected %s", grant_name(gi),
                             (grants[gi].fates & F_LOSE) != 0 ? "an abort beat" : "no beat"));
            resolve(gi, F_PASS);
            grant_completed(gi);
          end
          return;
        end
        if ((grants[gi].fates & F_DISCARD) != 0 && grants[gi].beats == 0) begin
          resolve(gi, F_DISCARD);
          continue;
        end
        fail($sformatf("leaf %0d: %s %s", leaf, grant_name(gi), difference));
        resolve(gi, F_LOSE);
        return;
      end
    endfunction

    // a core reset drops every grant in flight without a beat
    function void cut_open_grants(int reset_slot);
      foreach (grants[gi])
        if (grants[gi].fates != 0 && grants[gi].outcome == 0 && grants[gi].slot <= reset_slot)
          grants[gi].fates |= F_CUT;
    endfunction

    function void purge_cut_grants();
      int kept [$];
      for (int leaf = 0; leaf < 32; leaf++) begin
        kept.delete();
        foreach (leaf_queue[leaf][i]) begin
          if ((grants[leaf_queue[leaf][i]].fates & F_CUT) != 0)
            grants[leaf_queue[leaf][i]].outcome = F_CUT;
          else
            kept.push_back(leaf_queue[leaf][i]);
        end
        leaf_queue[leaf] = kept;
      end
    endfunction

    function int open_grants();
      int count;
      count = 0;
      foreach (grants[gi])
        if (grants[gi].fates != 0 && grants[gi].outcome == 0 && (grants[gi].fates & (F_DISCARD | F_CUT)) == 0)
          count++;
      return count;
    endfunction

    function void final_scoreboard();
      int gi;
      for (int leaf = 0; leaf < 32; leaf++)
        while (leaf_queue[leaf].size() != 0) begin
          gi = leaf_queue[leaf][0];
          if ((grants[gi].fates & F_DISCARD) != 0 && grants[gi].beats == 0)
            resolve(gi, F_DISCARD);
          else begin
            fail($sformatf("%s ended after %0d of %0d beats", grant_name(gi), grants[gi].beats,
                           beat_count(grants[gi].W)));
            resolve(gi, F_LOSE);
          end
        end
    endfunction

    function int last_processed_slot();
      int last;
      last = -1;
      foreach (slots[n])
        if (slots[n].process)
          last = n;
      return last;
    endfunction

    function void note_cycle(int n);
      cycle_slot.push_back(n);
    endfunction

    // workload: every subcarrier busy, every width, slots of 60 to 200 words
    function void build_workload();
      int n;
      int cycles;
      int length;
      map_clear(0);
      part_sizes = '{16};
      map_partition(0, 1'b1, 0);
      part_sizes = '{8, 8};
      map_partition(0, 1'b1, 0);
      part_sizes = '{4, 4, 4, 4};
      map_partition(0, 1'b1, 0);
      part_sizes = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
      map_partition(0, 1'b0, 0);
      part_sizes = '{5, 11};
      map_partition(0, 1'b1, 0);
      part_sizes = '{3, 6, 7};
      map_partition(0, 1'b1, 0);
      part_sizes = '{2, 2, 2, 10};
      map_partition(0, 1'b1, 0);
      part_sizes = '{9, 4, 3};
      map_partition(0, 1'b1, 0);
      part_sizes = '{12, 1, 1, 2};
      map_partition(0, 1'b1, 0);
      part_sizes = '{13, 3};
      map_partition(0, 1'b1, 0);
      part_sizes = '{14, 1, 1};
      map_partition(0, 1'b1, 0);
      part_sizes = '{15, 1};
      map_partition(0, 1'b1, 0);
      map_close(0);
      preroll();
      cycles = 5;
      for (int c = 0; c < cycles; c++)
        for (int ms = 0; ms < map_slots[0]; ms++) begin
          length = (ms == map_slots[0] - 1) ? pick(120, 200) : pick(60, 200);
          n = add_slot(length, 0, ms, 1'b1);
          if (c == 0 && ms == 0)
            measure_from = slots[n].start;
          make_grants(n);
          foreach (slot_grants[i]) begin
            plan_fill(slot_grants[i], 192, 4);
            emit_grant(slot_grants[i]);
          end
          measure_to = slots[n].start + length;
        end
      measure_latency = 1'b1;
    endfunction

    // grants ending in the same word, the same lane stream at every phase step
    // A grant cycle holds six slots: sixteen single grants of 16j words, of 16j+1 words, of one word,
    // of one to three words, six grants of two and four subcarriers with one or two words on each,
    // and sixteen single grants of 80 or 81 words. The groups start in one fclk cycle, and cycle c of
    // a step has groups 0 to c-1 one idle word behind the others, so that each group in turn
    // carries the slot's last word. The latency depends on this order as much as on the phase.
    function void build_latency();
      int n;
      int W;
      int offset;
      int lagging;
      longint unsigned step_state;
      map_clear(0);
      map_singles(0, 0);
      map_singles(0, 16);
      map_singles(0, 0);
      map_singles(0, 16);
      for (int q = 0; q < 4; q++)
        map_add(0, q, (1 << q) | (1 << (q + 4)));
      map_add(0, 4, 16'h5500);
      map_add(0, 5, 16'hAA00);
      map_close_slot(0);
      map_singles(0, 8);
      map_close(0);
      sync_limit_now = 40;
      groups_aligned = 1'b1;
      preroll();
      step_state = random_state;
      for (int p = 0; p < PHASE_STEPS; p++) begin
        random_state = step_state;
        phase_step_slot[p] = slots.size();
        phase_target_ps[p] = longint'(p) * core_period_ps / PHASE_STEPS;
        for (int c = 0; c < STEP_CYCLES; c++) begin
          if (p > 0 || c > 0) begin
            lagging = (c == 0) ? 3 : c - 1;
            gap_index[lagging].push_back(slots[$].start + slots[$].length);
          end
          for (int ms = 0; ms < 6; ms++) begin
            n = add_slot(0, 0, ms, 1'b1);
            if (ms == 0)
              note_cycle(n);
            slots[n].phase_step = p;
            if (ms >= 2 && ms <= 4) begin
              build_short_grants(n, c);
              continue;
            end
            case (ms)
              0: W = 16 * (1 + c % 4);
              1: W = 16 * (1 + (c + 2) % 4) + 1;
              default: W = 16 * 5 + c % 2;
            endcase
            offset = pick((W < 20) ? 32 * (20 - W) + 1 : 0, 192);
            fit_length(n, 3 + W + (offset + 31) / 32 + pick(0, 2), (ms == 5) ? 120 : 24);
            make_grants(n);
            for (int s = 0; s < 16; s++)
              burst_offset[s] = offset;
            foreach (slot_grants[i]) begin
              grants[slot_grants[i]].W = W;
              emit_grant(slot_grants[i]);
            end
          end
        end
      end
      phase_steps_used = PHASE_STEPS;
      build_latency_sweep();
      build_final_beats_cycles();
      measure_latency = 1'b1;
    endfunction

    // Sixteen one-word single grants ending together in word 26 of their slot, with the four groups on
    // one phase, which is moved by a ninety-sixth of a core period from slot to slot over a whole period. Every group
    // then meets each phase of core_clk, including the ones at which its write pointer just misses
    // a synchronizer edge and the ones at which the payload word is read a cycle before the header
    // result is usable.
    // The fine steps follow in 1 ps steps from 12 ps before the worst coarse phase to 3 ps after it,
    // where the figure jumps by a cycle and falls again. Their phases are set once the coarse steps
    // have been measured, during filler slots that stay at the last coarse phase, so that no edge of
    // a fine step has been scheduled yet.
    function void build_latency_sweep();
      int n;
      map_clear(1);
      map_singles(1, 0);
      map_singles(1, 16);
      map_close(1);
      second_map_request_slot = cycle_slot[cycle_slot.size() - 1];
      gap_index[3].push_back(slots[$].start + slots[$].length);
      for (int q = 0; q < SWEEP_STEPS; q++) begin
        n = one_word_slot(PHASE_STEPS + q);
        slots[n].sweep = 1'b1;
        phase_target_ps[PHASE_STEPS + q] = longint'(q) * core_period_ps / SWEEP_STEPS;
      end
      for (int q = 0; q < FILLER_SLOTS; q++) begin
        n = one_word_slot(-1);
        slots[n].filler = 1'b1;
        slots[n].phase_step = FINE_FIRST - 1;
        if (q == 0)
          filler_slot = n;
      end
      for (int q = 0; q < FINE_STEPS; q++) begin
        n = one_word_slot(FINE_FIRST + q);
        slots[n].fine = 1'b1;
      end
      phase_steps_used = ALL_STEPS;
    endfunction

    // sixteen one-word single grants ending together in word 26, alternating between the two slots
    // of the sweep map
    function int one_word_slot(int p);
      int n;
      int end_word;
      int bit_offset;
      int gi;
      n = add_slot(0, 1, one_word_slots % 2, 1'b1);
      if (p >= 0) begin
        phase_step_slot[p] = n;
        phase_together[p] = 1'b1;
        slots[n].phase_step = p;
      end
      slots[n].short_grants = 1'b1;
      slots[n].latency_kind = L_ONE_WORD;
      end_word = 26;
      bit_offset = pick(1, 31);
      fit_length(n, end_word + ((one_word_slots % 2 == 1) ? 40 : 18), 24);
      make_grants(n);
      foreach (slot_grants[i]) begin
        gi = slot_grants[i];
        grants[gi].W = 1;
        for (int s = 0; s < 16; s++)
          burst_offset[s] = 32 * (end_word - 4) + bit_offset;
        emit_grant(gi);
      end
      one_word_slots++;
      return n;
    endfunction

    // fine steps around the worst coarse phase
    function void place_fine_steps();
      longint center;
      center = phase_target_ps[worst_sweep_step];
      for (int q = 0; q < FINE_STEPS; q++)
        phase_target_ps[FINE_FIRST + q] = ((center - FINE_BELOW_PS + q) % core_period_ps + core_period_ps) %
                                          core_period_ps;
      plan_phase_steps();
    endfunction

    // Cycles on a third map of four slots, A, B, A and B, with the four groups on one phase. Slot A
    // holds sixteen one-word single grants, leaf s on subcarrier s, whose bursts end in the slot's last
    // word. Slot B holds leaf 20 on subcarriers 0 to 7 with 40 words on each, then single grants of 40
    // words of leaves 21 to 28 on subcarriers 8 to 15, all from the strobe, so leaf 20's words arrive
    // while slot A's final beats wait for the output. Each slot A starts a phase step, placed so that
    // the launch of its last word moves by a sixteenth of a core period from one slot A to the next.
    // Slot B is too short for the lead and the spacing that the bench gives gc_sync elsewhere, so
    // gc_sync comes 50 cycles ahead of slot 0, above the least lead of 48 (Interface, Slots and the
    // grant cycle).
    localparam int FINAL_BEATS_STEPS = 16;
    localparam int FINAL_BEATS_LEAD_CYCLES = 50;
    localparam int FINAL_BEATS_SPREAD_LIMIT = 15;
    int final_beats_map = -1;
    int final_beats_first_slot = -1;

    function void build_final_beats_cycles();
      int m;
      int n;
      int gi;
      int step;
      int length;
      int bit_offset;
      m = 2;
      final_beats_map = m;
      map_clear(m);
      for (int half = 0; half < 2; half++) begin
        map_singles(m, 0);
        map_add(m, 20, 16'h00FF);
        for (int s = 8; s < 16; s++)
          map_add(m, 13 + s, 1 << s);
        map_close_slot(m);
      end
      map_close(m);

      // The sweep map has two slots, so the request comes in the second slot of the cycle before its
      // last two. The walk, three slots ahead, has then wrapped into the last cycle, and slot n - 4
      // has not opened.
      later_map_request_slot[m] = slots.size() - 5;
      for (int q = 0; q < FINAL_BEATS_STEPS; q++) begin
        step = phase_steps_used + q;

        // slot A
        length = pick(24, 30);
        n = add_slot(length, m, 2 * (q % 2), 1'b1);
        if (q == 0)
          final_beats_first_slot = n;
        if (q % 2 == 0)
          slots[n].gc_lead_cycles = FINAL_BEATS_LEAD_CYCLES;
        slots[n].final_beats = 1'b1;
        slots[n].phase_step = step;
        phase_step_slot[step] = n;
        phase_together[step] = 1'b1;
        phase_target_ps[step] = longint'(q) * core_period_ps / FINAL_BEATS_STEPS - longint'(length - 1) * FCLK_PS;
        phase_target_ps[step] = (phase_target_ps[step] % core_period_ps + core_period_ps) % core_period_ps;
        bit_offset = pick(1, 31);
        make_grants(n);
        foreach (slot_grants[i]) begin
          gi = slot_grants[i];
          grants[gi].W = 1;
          for (int s = 0; s < 16; s++)
            burst_offset[s] = 32 * (length - 5) + bit_offset;
          emit_grant(gi);
        end

        // slot B
        n = add_slot(pick(45, 49), m, 2 * (q % 2) + 1, 1'b1);
        slots[n].final_beats = 1'b1;
        slots[n].phase_step = step;
        make_grants(n);
        foreach (slot_grants[i]) begin
          gi = slot_grants[i];
          grants[gi].W = 40 * grants[gi].k;
          for (int s = 0; s < 16; s++)
            burst_offset[s] = pick(0, 31);
          emit_grant(gi);
        end
      end
      phase_steps_used += FINAL_BEATS_STEPS;
    endfunction

    // Every slot of the third map must meet the latency limit at the ports, and the sixteen final
    // beats of each slot A must leave in sixteen consecutive cycles (Integration notes, Client stream).
    function void check_final_beats_cycles();
      longint first_final;
      longint last_final;
      int finals;
      int kind;
      int step;
      int spread;
      int worst_spread;
      int spread_slot;
      int measured [2];
      int above [2];
      int worst_slot [2];
      int step_spread [FINAL_BEATS_STEPS];
      real latency;
      real worst [2];
      real step_latency [FINAL_BEATS_STEPS][2];
      string names [2];
      if (final_beats_map < 0)
        return;
      names = '{"A, sixteen one-word singles", "B, a grant on eight subcarriers and eight singles"};
      measured = '{0, 0};
      above = '{0, 0};
      worst = '{0.0, 0.0};
      worst_slot = '{-1, -1};
      worst_spread = 0;
      spread_slot = -1;
      step_spread = '{default: 0};
      step_latency = '{default: '{default: 0.0}};
      foreach (slots[n]) begin
        if (!slots[n].process || slots[n].map != final_beats_map || n < final_beats_first_slot)
          continue;
        kind = slots[n].map_slot % 2;
        step = slots[n].phase_step - slots[final_beats_first_slot].phase_step;
        if (slots[n].done != slots[n].expect_done) begin
          fail($sformatf("slot %0d (%s): %0d of %0d grants completed", n, names[kind], slots[n].done,
                         slots[n].expect_done));
          continue;
        end
        measured[kind]++;
        latency = real'(slots[n].last_beat_ps - slot_launch_ps(n)) / real'(core_period_ps);
        step_latency[step][kind] = latency;
        if (latency > worst[kind]) begin
          worst[kind] = latency;
          worst_slot[kind] = n;
        end
        if (latency > PORT_LATENCY_LIMIT) begin
          above[kind]++;
          fail($sformatf("slot %0d (%s) %0.2f cycles at the ports, above %0.2f", n, names[kind], latency,
                         PORT_LATENCY_LIMIT));
        end
        if (kind != 0)
          continue;

        // final beats of slot A from first to last
        first_final = 0;
        last_final = 0;
        finals = 0;
        foreach (grants[gi]) begin
          if (grants[gi].slot != n)
            continue;
          if (finals == 0 || grants[gi].end_ps < first_final)
            first_final = grants[gi].end_ps;
          if (grants[gi].end_ps > last_final)
            last_final = grants[gi].end_ps;
          finals++;
        end
        spread = int'((last_final - first_final + core_period_ps / 2) / core_period_ps);
        step_spread[step] = spread;
        if (spread > worst_spread) begin
          worst_spread = spread;
          spread_slot = n;
        end
        if (spread > FINAL_BEATS_SPREAD_LIMIT)
          fail($sformatf("slot %0d: its %0d final beats leave over %0d cycles from first to last, above %0d", n,
                         finals, spread, FINAL_BEATS_SPREAD_LIMIT));
      end
      for (int q = 0; q < FINAL_BEATS_STEPS; q++)
        $display("final beats step %0d (groups together, last word of slot A %0d ps later): %s %0.2f cycles, %s",
                 q, longint'(q) * core_period_ps / FINAL_BEATS_STEPS, "slot A", step_latency[q][0],
                 $sformatf("final beats over %0d cycles, slot B %0.2f cycles", step_spread[q], step_latency[q][1]));
      for (int k = 0; k < 2; k++) begin
        if (measured[k] != FINAL_BEATS_STEPS)
          fail($sformatf("%0d of %0d slots %s measured", measured[k], FINAL_BEATS_STEPS, names[k]));
        $display("slots of %s: worst %0.2f cycles at the ports (slot %0d), %0d of %0d above %0.2f", names[k], worst[k],
                 worst_slot[k], above[k], measured[k], PORT_LATENCY_LIMIT);
      end
      $display("slots A: sixteen final beats over at most %0d cycles from first to last (slot %0d)", worst_spread,
               spread_slot);
      $display("FIGURE final_beats_latency_cycles %0.2f", worst[0]);
      $display("FIGURE final_beats_spread_cycles %0d", worst_spread);
    endfunction

    // grants of one to three words on each subcarrier whose last words share a lane word
    // The bursts start 18 to 28 words into the slot, so that the previous slot's beats have left when
    // they end, which needs SYNC_LIMIT above its reset value. The slot runs on for 18 to 22 words, so
    // that the next slot's first beats come after theirs.
    function void build_short_grants(int n, int c);
      int end_word;
      int bit_offset;
      int words;
      int gi;
      slots[n].short_grants = 1'b1;
      case (slots[n].map_slot)
        2: slots[n].latency_kind = L_ONE_WORD;
        3: slots[n].latency_kind = L_MIXED;
        default: slots[n].latency_kind = L_WIDE;
      endcase
      end_word = pick(24, 32);
      bit_offset = pick(0, 31);
      fit_length(n, end_word + pick(18, 22), 24);
      make_grants(n);
      foreach (slot_grants[i]) begin
        gi = slot_grants[i];
        case (slots[n].latency_kind)
          L_ONE_WORD: words = 1;
          L_MIXED: words = (c % 2 == 0) ? 1 + i % 3 : 3 - i % 3;
          default: words = 1 + c % 2;
        endcase
        grants[gi].W = words * grants[gi].k;
        for (int s = 0; s < 16; s++)
          if (grants[gi].mask[s])
            burst_offset[s] = 32 * (end_word - 3 - words) + bit_offset;
        emit_grant(gi);
      end
    endfunction

    // every width from 1 to 16 with every length residue, lengths below the width, a 2047-word leaf
    function void build_widths();
      int n;
      int k;
      int W;
      int residue;
      int need;
      map_clear(0);
      for (int pair = 0; pair < 8; pair++) begin
        if (pair == 3) begin
          map_add(0, 6, 16'h0FFF);
          map_add(0, 7, 16'hF000);
          map_close_slot(0);
        end else if (pair == 7) begin
          map_add(0, 14, 16'h5555);
          map_add(0, 15, 16'hAAAA);
          map_close_slot(0);
        end else begin
          part_sizes = '{15 - pair, 1 + pair};
          map_partition(0, 1'b0, 2 * pair);
        end
      end
      map_add(0, 30, 16'hFFFF);
      map_close_slot(0);
      map_add(0, 30, 16'hFFFF);
      map_close_slot(0);
      map_close(0);
      preroll();
      for (int c = 0; c < 18; c++)
        for (int ms = 0; ms < map_slots[0]; ms++) begin
          n = add_slot(0, 0, ms, 1'b1);
          make_grants(n);
          need = 0;
          foreach (slot_grants[i]) begin
            k = grants[slot_grants[i]].k;
            if (ms == map_slots[0] - 1)
              W = (c % 2 == 0) ? 2047 : pick(1900, 2046);
            else if (c >= 16)
              W = (k == 1) ? 1 : pick(1, k - 1);
            else begin
              residue = (c + k) % 16;
              W = 16 * pick(0, (20 * k - residue) / 16) + residue;
              if (W == 0)
                W = 16;
            end
            grants[slot_grants[i]].W = W;
            for (int s = 0; s < 16; s++)
              if (grants[slot_grants[i]].mask[s])
                burst_offset[s] = pick(0, 192);
            if (words_needed(slot_grants[i]) > need)
              need = words_needed(slot_grants[i]);
          end
          fit_length(n, need + pick(1, 4), (ms == map_slots[0] - 1) ? 120 : 24);
          foreach (slot_grants[i])
            emit_grant(slot_grants[i]);
        end
      second_map_request_slot = slots.size() - map_slots[0];
      build_even_width_cycles(1);
      later_map_request_slot[2] = slots.size() - EVEN_CYCLE_SLOTS;
      build_leaf_wait(2);
      later_map_request_slot[3] = slots.size() - map_slots[2];
      build_widths_second_map(3);
      build_refill_cycles(4);
      build_prefetch_wait_cycles(5);
      build_short_share_cycles(6);
      build_set_aside_cycles(7);
      build_pace_cycles(8);
    endfunction

    // Each slot of the fourth map holds an older grant and a younger one of other leaves, both at
    // full rate over 150 words. The younger grant's header on one subcarrier comes four words after
    // the others, so its other rows hold words ready for the next beat while its beats wait for the
    // older grant's, and the older grant's beats complete in the cycles in which the younger one's do.
    function void build_widths_second_map(int m);
      int n;
      int gi;
      int k;
      int late [4];
      int share;
      late = '{15, 11, 15, 15};
      map_clear(m);
      map_add(m, 20, 16'h00FF);
      map_add(m, 24, 16'hFF00);
      map_close_slot(m);
      map_add(m, 21, 16'hF000);
      map_add(m, 25, 16'h0FFF);
      map_close_slot(m);
      map_add(m, 22, 16'h0001);
      map_add(m, 26, 16'hFFFE);
      map_close_slot(m);
      map_add(m, 23, 16'h5555);
      map_add(m, 27, 16'hAAAA);
      map_close_slot(m);
      map_close(m);
      for (int ms = 0; ms < 4; ms++) begin
        n = add_slot(150, m, ms, 1'b1);
        make_grants(n);
        foreach (slot_grants[i]) begin
          gi = slot_grants[i];
          k = grants[gi].k;
          for (int s = 0; s < 16; s++)
            burst_offset[s] = pick(0, 31);
          share = 150 - 3 - ((i == 0) ? 2 : 6);
          if (share > 2047 / k)
            share = 2047 / k;
          grants[gi].W = k * share;
          if (i == 1)
            burst_offset[late[ms]] += 4 * 32;
          emit_grant(gi);
        end
      end
    endfunction

    // header faults, wrong leaves, missing sync, length mismatch, losses and a dropped map grant
    function void build_errors();
      int n;
      int gi;
      int sub;
      int lengths [5];
      lengths = '{120, 60, 60, 60, 120};
      map_clear(0);
      map_add(0, 1, 16'h000F);
      map_add(0, 2, 16'h0FF0);
      map_add(0, 3, 16'hF000);
      map_close_slot(0);
      map_add(0, 4, 16'h0021);
      map_add(0, 5, 16'h0842);
      map_add(0, 6, 16'h0004);
      map_add(0, 7, 16'h0008);
      map_add(0, 8, 16'h0790);
      map_add(0, 9, 16'h3000);
      map_add(0, 10, 16'hC000);
      map_close_slot(0);
      map_singles(0, 14);
      map_add(0, 11, 16'h0003);
      map_add(0, 12, 16'h0006);
      map_add(0, 13, 16'hFFF8);
      map_close_slot(0);
      map_add(0, 30, 16'hFFFF);
      map_close_slot(0);
      map_close(0);
      sync_limit_now = 20;
      preroll();
      for (int c = 0; c < 13; c++)
        for (int ms = 0; ms < 5; ms++) begin
          n = add_slot((ms == 2 && c >= 8) ? 24 : lengths[ms], 0, ms, 1'b1);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            plan_fill(gi, 192, 3);

            // headers right behind the checks that end the slot before
            if (ms == 3 && c >= 4)
              for (int s = 0; s < 16; s++)
                burst_offset[s] = 0;

            // singles overrunning their slot, one alone and then all but one together
            if (ms == 2 && ((c == 4 && grants[gi].mask == 16'h0040) || (c == 6 && grants[gi].leaf != 23))) begin
              grants[gi].W = 600;
              grants[gi].fates = F_LOSE;
              expect_counter[C_LOSS]++;
            end

            // one header fault on every subcarrier, all checked in the last words of the slot, each
            // header meeting an empty FIFO
            if (ms == 2 && c >= 8 && c < 12) begin
              sub = $clog2(grants[gi].mask);
              grants[gi].W = 1;
              grants[gi].check_empty = 1'b1;
              burst_offset[sub] = (sync_limit_now - 2) * 32;
              case (c)
                8: begin
                  fault[sub] = M_LENGTH;
                  expect_counter[C_CRC]++;
                end
                9: begin
                  fault[sub] = M_WRONG_LEAF;
                  fault_value[sub] = 1 + sub;
                  expect_counter[C_LEAF]++;
                end
                10: begin
                  fault[sub] = M_BAD_CRC;
                  expect_counter[C_CRC]++;
                end
                default: begin
                  fault[sub] = M_NO_SYNC;
                  expect_counter[C_SYNC]++;
                end
              endcase
            end
            // Sixteen headers pass together four words before the strobe and every burst overruns,
            // so most losses arrive while the header results still wait for the grant table.
            if (ms == 2 && c == 12) begin
              burst_offset[$clog2(grants[gi].mask)] = (sync_limit_now - 2) * 32;
              grants[gi].W = 600;
              grants[gi].fates = F_LOSE;
              expect_counter[C_LOSS]++;
            end
            if (ms == 0 && grants[gi].leaf == 2)
              grants[gi].W = 800;
            if (ms == 1 && grants[gi].leaf == 8) begin
              for (int s = 0; s < 16; s++)
                burst_offset[s] = pick(0, 40);
              grants[gi].W = 5 * 30;
            end
            case (1000 * c + 100 * ms + grants[gi].leaf)
              1002: begin
                fault[6] = M_BAD_CRC;
                expect_counter[C_CRC]++;
              end
              1106: begin
                fault[2] = M_WRONG_LEAF;
                fault_value[2] = 1;
                expect_counter[C_LEAF]++;
              end
              1219: begin
                fault[5] = M_LENGTH;
                fault_value[5] = 0;
                expect_counter[C_CRC]++;
              end
              2002: begin
                fault[9] = M_NO_SYNC;
                expect_counter[C_SYNC]++;
              end
              2108: begin
                fault[10] = M_LENGTH;
                fault_value[10] = grants[gi].W + 1;
                burst_offset[10] = 14 * 32;
                expect_counter[C_LENGTH]++;
              end
              3001: begin
                fault[2] = M_BAD_CRC;
                expect_counter[C_CRC]++;
              end
              3105: begin
                grants[gi].W = 600;
                grants[gi].fates = F_LOSE;
                expect_counter[C_LOSS]++;
              end
              3221: begin
                grants[gi].W = 1500;
                grants[gi].fates = F_LOSE;
                expect_counter[C_LOSS]++;
              end
              4003: begin
                fault[12] = M_BAD_CRC;
                fault[13] = M_BAD_CRC_LEAF;
                fault_value[13] = 1;
                fault[14] = M_WRONG_LEAF;
                fault_value[14] = 1;
                expect_counter[C_CRC] += 2;
                expect_counter[C_LEAF]++;
              end
              4109: begin
                grants[gi].W = 2 * 20;
                fault[13] = M_LATE;
                fault_value[13] = sync_limit_now * 32;
                expect_counter[C_SYNC]++;
              end
              6223: begin
                grants[gi].W = 30;
                burst_offset[9] = (sync_limit_now - 2) * 32;
              end
              5214: begin
                fault[0] = M_NO_SYNC;
                expect_counter[C_SYNC]++;
              end
              5430: begin
                fault[15] = M_LENGTH;
                fault_value[15] = 0;
                expect_counter[C_CRC]++;
              end
              default: ;
            endcase
            for (int s = 0; s < 16; s++)
              if (fault[s] != M_NONE && grants[gi].mask[s])
                grants[gi].fates = F_DISCARD;
            emit_grant(gi);
          end
          if (ms == 3)
            add_decoy(n, 2, pick(0, 96));
        end
      second_map_request_slot = slots.size() - 5;
      build_errors_second_map();
      later_map_request_slot[2] = slots.size() - 7;
      build_full_bank(2);
      later_map_request_slot[3] = slots.size() - 12;
      build_held_queues(3);
      later_map_request_slot[4] = slots.size() - map_slots[3];
      build_cut_headers(4);
      build_held_drop_cycles(5);
      build_served_share_cycles(6);
      build_front_drop_cycles(7);
      build_set_aside_discard_cycles(8);
    endfunction

    // Last cycles of the errors run, on a fifth map: a 24-word slot of sixteen one-word single grants
    // between two slots of sixteen normal single grants. In the first cycle every subcarrier is valid
    // only in every eighth word of the short slot, so the two sync copies of each burst are found and
    // the strobe comes before the header. The FIFO of every subcarrier is empty by then.
    function void build_cut_headers(int m);
      int n;
      int gi;
      int sub;
      map_clear(m);
      map_singles(m, 16);
      map_singles(m, 0);
      map_singles(m, 16);
      map_close(m);
      for (int c = 0; c < 2; c++)
        for (int ms = 0; ms < 3; ms++) begin
          n = add_slot((ms == 1) ? 24 : 60, m, ms, 1'b1);
          if (ms == 1 && c == 0)
            slots[n].sparse = 16'hFFFF;
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            sub = $clog2(grants[gi].mask);
            if (ms == 1 && c == 0) begin
              burst_offset[sub] = pick(1, 31);
              fault[sub] = M_CUT;
              grants[gi].fates = F_DISCARD;
              grants[gi].check_empty = 1'b1;
              expect_counter[C_SYNC]++;
            end else
              plan_fill(gi, 96, 3);
            emit_grant(gi);
          end
        end
    endfunction

    // offsets that cut every subcarrier of grant gi after its first cut words at the next strobe
    function void cut_after(int gi, int cut, int first_sub, int last_sub);
      int n;
      n = grants[gi].slot;
      for (int s = first_sub; s <= last_sub; s++)
        if (grants[gi].mask[s])
          burst_offset[s] = 32 * (valid_words(n, s) - 4 - cut) + pick(1, 31);
      grants[gi].fates = F_LOSE;
      expect_counter[C_LOSS]++;
    endfunction

    // Later cycles on a second map. Slot 0 holds grants on two and three subcarriers across groups
    // with their headers up to two words apart, first with equal lengths and then with one length
    // differing. Slot 1 holds a 16-subcarrier grant with one length differing, its header four words
    // after the others or four words ahead of them, so that fifteen headers fail at once. Slots 2 to
    // 4 lose single grants, a 3-subcarrier grant beside thirteen single grants and a 16-subcarrier
    // grant at the strobe, with the cut in the last beat or an earlier one, alone and all together.
    // Slot 5 fails the late header of a 4-subcarrier grant while its other rows are writing, and
    // slot 6 gives the same rows a grant of the same length, whose beat tags repeat.
    function void build_errors_second_map();
      int n;
      int gi;
      int k;
      int j;
      int skew;
      int base;
      int position;
      int lengths [7];
      lengths = '{60, 60, 40, 48, 48, 62, 100};
      map_clear(1);
      map_add(1, 16, 16'h0011);
      map_add(1, 17, 16'h0222);
      map_add(1, 18, 16'h1100);
      map_add(1, 19, 16'h4404);
      map_add(1, 20, 16'h8088);
      map_close_slot(1);
      map_add(1, 21, 16'hFFFF);
      map_close_slot(1);
      map_singles(1, 0);
      for (int s = 0; s < 16; s++)
        if (s != 1 && s != 6 && s != 11)
          map_add(1, s, 1 << s);
      map_add(1, 22, 16'h0842);
      map_close_slot(1);
      map_add(1, 23, 16'hFFFF);
      map_close_slot(1);
      map_add(1, 24, 16'h8421);
      map_add(1, 25, 16'h0006);
      map_close_slot(1);
      map_add(1, 26, 16'h8421);
      map_add(1, 27, 16'h0006);
      map_close_slot(1);
      map_close(1);
      for (int r = 0; r < 6; r++)
        for (int ms = 0; ms < 7; ms++) begin
          n = add_slot(lengths[ms], 1, ms, 1'b1);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            k = grants[gi].k;
            plan_fill(gi, 96, 3);
            case (ms)
              0: begin
                skew = (r < 3) ? r : r % 3;
                base = 32 * 2 + pick(0, 31);
                j = 0;
                for (int s = 0; s < 16; s++)
                  if (grants[gi].mask[s]) begin
                    burst_offset[s] = base + 32 * ((j % 2 == 0) ? skew * j / 2 : -skew);
                    j++;
                  end
                grants[gi].W = k * (lengths[ms] - 3 - 6) - pick(0, k - 1);
                if (r >= 3) begin
                  position = (r == 5) ? k - 1 : (r - 3) % k;
                  j = 0;
                  for (int s = 0; s < 16; s++)
                    if (grants[gi].mask[s]) begin
                      if (j == position) begin
                        fault[s] = M_LENGTH;
                        fault_value[s] = grants[gi].W - 1;
                      end
                      j++;
                    end
                  grants[gi].fates = F_DISCARD;
                  expect_counter[C_LENGTH]++;
                  counter_slack[C_LENGTH] += k - 2;
                end
              end
              1: begin
                base = 32 * 5 + pick(0, 31);
                for (int s = 0; s < 16; s++)
                  burst_offset[s] = base;
                grants[gi].W = 16 * (lengths[ms] - 3 - 10);
                if (r % 2 == 1) begin
                  position = pick(0, 15);
                  fault[position] = M_LENGTH;
                  fault_value[position] = grants[gi].W - 1;
                  burst_offset[position] = base + ((r == 1) ? 4 : -4) * 32;
                  grants[gi].fates = F_DISCARD;
                  expect_counter[C_LENGTH] += (r == 1) ? 1 : 15;
                  if (r == 3) begin
                    poll_slot.push_back(n);
                    poll_grant.push_back(gi);
                    poll_increase.push_back(15);
                  end
                end
              end
              // W of 40 puts words 24 to 39 in the last beat and 8 to 23 in the one before
              2: begin
                if ((r == 0 || r == 1) && grants[gi].mask == 16'h0040) begin
                  grants[gi].W = 40;
                  cut_after(gi, (r == 0) ? 30 : 20, 0, 15);
                end
                if (r == 2 || r == 3) begin
                  grants[gi].W = 40;
                  cut_after(gi, (r == 2) ? 24 + i % 14 : 20 + i % 5, 0, 15);
                end
              end

              // W of 120 on three subcarriers puts leaf words 104 to 119 in the last beat
              3: begin
                if (k == 3 && r < 4) begin
                  grants[gi].W = 120;
                  cut_after(gi, (r % 2 == 0) ? 35 + r / 2 : 30, 0, 15);
                end
                if (k == 1 && r == 2) begin
                  grants[gi].W = 40;
                  cut_after(gi, 27 + i % 11, 0, 15);
                end
                if (k == 1 && r == 3) begin
                  grants[gi].W = 64;
                  cut_after(gi, 28 + i % 8, 0, 15);
                end
              end
              4: begin
                if (r < 3)
                  grants[gi].W = 16 * 40;
                case (r)
                  0: cut_after(gi, 39, 0, 15);
                  1: cut_after(gi, 30, 0, 15);
                  2: begin
                    for (int s = 0; s < 16; s++)
                      burst_offset[s] = pick(0, 64);
                    cut_after(gi, 39, 8, 15);
                  end
                  default: ;
                endcase
              end
              5: begin
                if (k == 4) begin
                  base = pick(0, 31);
                  for (int s = 0; s < 15; s++)
                    burst_offset[s] = base;
                  burst_offset[15] = base + 32 * ((r == 5) ? 15 : 1 + 3 * r);
                  grants[gi].W = 4 * (lengths[ms] - 3 - 18);
                  fault[15] = M_BAD_CRC;
                  grants[gi].fates = F_DISCARD;
                  expect_counter[C_CRC]++;
                end
              end
              6: begin
                if (k == 4)
                  grants[gi].W = 4 * (lengths[5] - 3 - 18);
              end
              default: ;
            endcase
            emit_grant(gi);
          end
        end
    endfunction

    // both sync copies at every bit offset and word parity, a sync word change, gaps in the valid,
    // then the same for sync words equal to a rotation of themselves
    function void build_sync();
      int n;
      int k;
      int test_slot;
      int offset;
      int need;
      map_clear(0);
      map_singles(0, 0);
      for (int g = 0; g < 4; g++)
        map_add(0, 16 + g, 16'hF << (4 * g));
      map_close_slot(0);
      map_add(0, 20, 16'h5555);
      map_add(0, 21, 16'hAAAA);
      map_close_slot(0);
      map_singles(0, 22);
      map_close(0);
      preroll();
      test_slot = 0;
      for (int c = 0; c < 20; c++) begin
        if (c == 8)
          sync_now = SYNC_OTHER;
        for (int ms = 0; ms < 4; ms++) begin
          n = add_slot(0, 0, ms, 1'b1);
          if (c >= 16)
            slots[n].gap = 3 + ms % 2;
          make_grants(n);
          need = 0;
          foreach (slot_grants[i]) begin
            k = grants[slot_grants[i]].k;
            grants[slot_grants[i]].W = pick(1, 12 * k);
            for (int s = 0; s < 16; s++) begin
              if (!grants[slot_grants[i]].mask[s])
                continue;
              if (c < 16) begin
                offset = (test_slot + 7 * s) % 32;
                offset += 32 * (((test_slot / 32) + s) % 2 + 2 * ((test_slot + s) % 3));
              end else
                offset = pick(0, 192);
              burst_offset[s] = offset;
            end
            if (words_needed(slot_grants[i]) > need)
              need = words_needed(slot_grants[i]);
          end
          fit_length(n, need + pick(1, 3), (ms == 3) ? 120 : 24);
          if (slots[n].gap == 0)
            slots[n].length += slots[n].length % 2;
          foreach (slot_grants[i])
            emit_grant(slot_grants[i]);
          test_slot++;
        end
      end
      sync_rotation_cycles();
    endfunction

    // later cycles of the sync run on its map: sync words equal to a rotation of themselves, each
    // for 18 grant cycles, with both copies at every bit offset and word parity, then gaps in the
    // valid, and one header whose upper half continues the pattern of the sync word
    localparam int ROTATION_WORDS = 4;
    localparam int ROTATION_CYCLES = 18;

    // first slot of the cycles of the first of these sync words
    int rotation_slot;

    function bit [31:0] rotation_word(int index);
      case (index)
        0: return 32'h1234_1234;
        1: return 32'h5A5A_5A5A;
        2: return 32'hC3C3_C3C3;
        default: return 32'h0F0F_0F0F;
      endcase
    endfunction

    function void sync_rotation_cycles();
      int n;
      int k;
      int test_slot;
      int offset;
      int need;
      int gi;
      int match_slot;
      int match_sub;
      bit [15:0] upper;
      rotation_slot = slots.size();
      for (int r = 0; r < ROTATION_WORDS; r++) begin
        sync_now = rotation_word(r);

        // leaf and length of the header that continues the pattern, on a single grant of the
        // leaf in map slot 0 (leaves 0 to 15) or map slot 3 (leaves 22 to 31 and 0 to 5)
        upper = sync_now[31:16];
        match_slot = (upper[15:11] < 16) ? 0 : 3;
        match_sub = (match_slot == 0) ? int'(upper[15:11]) : (int'(upper[15:11]) + 10) % 32;
        test_slot = 0;
        for (int c = 0; c < ROTATION_CYCLES; c++)
          for (int ms = 0; ms < 4; ms++) begin
            n = add_slot(0, 0, ms, 1'b1);
            if (c >= 16)
              slots[n].gap = 3 + ms % 2;
            make_grants(n);
            need = 0;
            foreach (slot_grants[i]) begin
              gi = slot_grants[i];
              k = grants[gi].k;
              grants[gi].W = pick(1, 12 * k);
              if (c == 1 && ms == match_slot && grants[gi].mask == (1 << match_sub))
                grants[gi].W = int'(upper[10:0]);
              for (int s = 0; s < 16; s++) begin
                if (!grants[gi].mask[s])
                  continue;
                if (c < 16) begin
                  offset = (test_slot + 7 * s) % 32;
                  offset += 32 * (((test_slot / 32) + s) % 2 + 2 * ((test_slot + s) % 3));
                end else
                  offset = pick(0, 192);
                burst_offset[s] = offset;
              end
              if (words_needed(gi) > need)
                need = words_needed(gi);
            end
            fit_length(n, need + pick(1, 3), (ms == 3) ? 120 : 24);
            if (slots[n].gap == 0)
              slots[n].length += slots[n].length % 2;
            foreach (slot_grants[i])
              emit_grant(slot_grants[i]);
            test_slot++;
          end
      end
    endfunction

    // a swap during traffic into a map with sixteen grants in slot 0, and back
    function void build_swap();
      int n;
      int m;
      map_clear(0);
      part_sizes = '{6, 10};
      map_partition(0, 1'b1, 0);
      part_sizes = '{1, 1, 2, 3, 9};
      map_partition(0, 1'b1, 0);
      part_sizes = '{5, 5, 6};
      map_partition(0, 1'b1, 0);
      part_sizes = '{16};
      map_partition(0, 1'b1, 0);
      part_sizes = '{4, 4, 4, 4};
      map_partition(0, 1'b1, 0);
      part_sizes = '{2, 14};
      map_partition(0, 1'b1, 0);
      map_close(0);
      map_clear(1);
      map_singles(1, 3);
      map_add(1, 7, 0);
      part_sizes = '{8, 8};
      map_partition(1, 1'b1, 0);
      map_add(1, 0, 0);
      map_close_slot(1);
      part_sizes = '{3, 13};
      map_partition(1, 1'b1, 0);
      part_sizes = '{12, 4};
      map_partition(1, 1'b1, 0);
      part_sizes = '{7, 9};
      map_partition(1, 1'b1, 0);
      part_sizes = '{16};
      map_partition(1, 1'b1, 0);
      map_close(1);
      preroll();
      for (int c = 0; c < 6; c++) begin
        m = (c == 2 || c == 3) ? 1 : 0;
        for (int ms = 0; ms < map_slots[m]; ms++) begin
          n = add_slot((ms == map_slots[m] - 1) ? pick(120, 160) : pick(60, 120), m, ms, 1'b1);
          if (ms == 0)
            note_cycle(n);
          make_grants(n);
          foreach (slot_grants[i]) begin
            plan_fill(slot_grants[i], 192, 8);
            emit_grant(slot_grants[i]);
          end
        end
      end
    endfunction

    // cycles of map 0, with the walk stopped from stop_slot of stop_cycle until resume_cycle
    function void build_cycles(int cycles, int stop_cycle, int stop_slot, int resume_cycle,
                               int stop_cycle2, int stop_slot2, int resume_cycle2);
      int n;
      bit process;
      process = 1'b1;
      for (int c = 0; c < cycles; c++)
        for (int ms = 0; ms < map_slots[0]; ms++) begin
          if ((c == resume_cycle || c == resume_cycle2) && ms == 0)
            process = 1'b1;
          n = add_slot((ms == map_slots[0] - 1) ? pick(120, 160) : pick(70, 130), 0, ms, process);
          if (ms == 0)
            note_cycle(n);
          make_grants(n);
          foreach (slot_grants[i]) begin
            plan_fill(slot_grants[i], 192, 6);
            emit_grant(slot_grants[i]);
          end
          if ((c == stop_cycle && ms == stop_slot) || (c == stop_cycle2 && ms == stop_slot2))
            process = 1'b0;
        end
    endfunction

    function void random_map(int m, int slots_in_map);
      map_clear(m);
      for (int ms = 0; ms < slots_in_map; ms++) begin
        part_sizes.delete();
        for (int left = 16; left > 0; ) begin
          part_sizes.push_back(pick(1, left));
          left -= part_sizes[part_sizes.size() - 1];
        end
        map_partition(m, 1'b1, 0);
      end
      map_close(m);
    endfunction

    // core reset in mid-traffic, twice, then core resets timed to a one-word grant, then episodes that
    // place the first gc_sync after a stop against a strobe
    function void build_reset_core();
      random_map(0, 5);
      preroll();
      build_cycles(10, 2, 2, 4, 6, 1, 8);
      build_core_reset_sweep();
      build_gc_episodes();
    endfunction

    // Later cycles on a second map of two slots: a one-word single grant on subcarrier 6 and an empty
    // slot. The map is swapped into map A, which every core reset makes active again, so the walk
    // restarts on it at the next gc_sync. In every second cycle the core reset is asserted from 4
    // cycles before to 4 cycles after the launch of the grant's header, in steps of half a cycle, so
    // that it takes effect in every cycle from 3 cycles before the push of the descriptor to 2 cycles
    // after it. The grant must complete or send nothing, and the grant of the next cycle must
    // complete.
    function void build_core_reset_sweep();
      int n;
      int gi;
      map_clear(1);
      map_add(1, 9, 16'h0040);
      map_close_slot(1);
      map_add(1, 0, 16'h0000);
      map_close_slot(1);
      map_close(1);
      core_swap_slot = cycle_slot[cycle_slot.size() - 1];
      for (int c = 0; c < 2 * TIMED_RESETS + 1; c++)
        for (int ms = 0; ms < 2; ms++) begin
          n = add_slot((ms == 0) ? 40 : 60, 1, ms, 1'b1);
          if (ms == 0)
            note_cycle(n);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            burst_offset[6] = 2 * 32 + pick(0, 31);
            emit_grant(gi);
            grants[gi].check_empty = c > 0;
            if (c % 2 == 1) begin
              core_sweep_slot.push_back(n);
              core_sweep_grant.push_back(gi);
              core_sweep_offset.push_back(-4.0 + 0.5 * (c / 2));
            end
          end
        end
    endfunction

    // each lane group reset in turn near the end of slot 1, then all four together, grants kept within
    // groups except two
    function void build_reset_lanes();
      int n;
      int gi;
      int g;
      map_clear(0);
      for (int ms = 0; ms < 6; ms++) begin
        if (ms == 1) begin
          map_add(0, 20, 16'h00FF);
          map_add(0, 21, 16'h0300);
          map_add(0, 22, 16'h0C00);
          map_add(0, 23, 16'hF000);
          map_close_slot(0);
          continue;
        end
        if (ms == 3)
          map_add(0, 24, 16'h1818);
        for (int group = 0; group < 4; group++) begin
          int left;
          int size;
          int position;
          int mask;
          left = 4;
          position = 0;
          while (left > 0) begin
            size = pick(1, left);
            mask = 0;
            for (int i = 0; i < size; i++) begin
              if (!(ms == 3 && (4 * group + position + i == 3 || 4 * group + position + i == 4 ||
                                4 * group + position + i == 11 || 4 * group + position + i == 12)))
                mask |= 1 << (4 * group + position + i);
            end
            if (mask != 0)
              map_add(0, 5 * group + position, mask);
            position += size;
            left -= size;
          end
        end
        map_close_slot(0);
      end
      map_close(0);
      preroll();
      for (int c = 0; c < 8; c++)
        for (int ms = 0; ms < 6; ms++) begin
          n = add_slot((ms == 5) ? 140 : (ms == 1) ? 120 : pick(60, 100), 0, ms, 1'b1);
          if (ms == 0)
            note_cycle(n);
          if (ms == 1 && c >= 1 && c <= 4)
            lane_reset_slot[c - 1] = n;
          if (ms == 1 && c == 6)
            all_lanes_reset_slot = n;
          make_grants(n);
          g = c - 1;
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            if (ms == 1) begin
              for (int s = 0; s < 16; s++)
                if (grants[gi].mask[s])
                  burst_offset[s] = pick(0, 96);
              grants[gi].W = grants[gi].k * (valid_words(n, 0) - 7) - pick(0, grants[gi].k - 1);
            end else
              plan_fill(gi, 192, 6);
            if ((c >= 1 && c <= 4 && ((grants[gi].mask >> (4 * g)) & 4'hF) != 0) || c == 6) begin
              if (ms == 1)
                grants[gi].fates = F_LOSE;
              else if (ms > 1)
                grants[gi].fates = F_DISCARD | F_LOSE;
            end
            // the walk may have written the records of slots 0 to 2 before gc_sync armed the group
            if (c >= 2 && c <= 5 && ms <= 2 && ((grants[gi].mask >> (4 * (c - 2))) & 4'hF) != 0)
              grants[gi].fates |= F_DISCARD;
            emit_grant(gi);
          end
        end
      second_map_request_slot = cycle_slot[7] + 1;
      second_map_request_word = 30;
      build_reset_sweep();
    endfunction

    // In the later cycles the single grant on subcarrier 6 is one word long, its header comes five
    // words after that of subcarrier 5, together with the header on subcarrier 9, and meets an empty
    // FIFO. Group 1 is reset from 4 cycles before to 4 cycles after the launch of that header in
    // steps of half a cycle, so that the reset is seen in every cycle from 3 cycles before the push
    // of the descriptor to 2 cycles after it. The single grant may complete, abort or be discarded,
    // and the grant on subcarriers 5 and 9 may abort or be discarded. LOSS_ERRORS must count the
    // latter once and the single grant once unless it completes.
    function void timed_reset_grant(int gi, int base, int step);
      burst_offset[5] = base;
      burst_offset[6] = base + 5 * 32;
      burst_offset[9] = base + 5 * 32;
      if (grants[gi].k == 2) begin
        grants[gi].W = 2 * 60;
        grants[gi].fates = F_DISCARD | F_LOSE;
        grants[gi].reset_loss = 1'b1;
        reset_loss_grants++;
      end else begin
        grants[gi].W = 1;
        grants[gi].fates = F_PASS | F_LOSE | F_DISCARD;
        grants[gi].reset_timed = 1'b1;
        grants[gi].check_empty = 1'b1;
        reset_sweep_slot.push_back(grants[gi].slot);
        reset_sweep_group.push_back(1);
        reset_sweep_offset.push_back(-4.0 + 0.5 * step);
        reset_sweep_grant.push_back(gi);
      end
    endfunction

    // Group 1 is reset in slot 3 of each cycle at an offset of 0 to 6 core cycles after the launch of
    // the header of subcarrier 5, whose grant also holds subcarrier 9 in group 2. The header of
    // subcarrier 9 comes five words later and passes, or in every other cycle fails its CRC. A single
    // grant on subcarrier 6 has its header in the same word as subcarrier 5. Slots 0 to 2 leave
    // group 1 out, so that no grant of the next cycle's records falls to the reset, and slot 0 holds
    // the next grant of both leaves on other groups.
    function void build_reset_sweep();
      int n;
      int gi;
      int base;
      int lengths [4];
      lengths = '{40, 24, 24, 90};
      map_clear(1);
      map_add(1, 20, 16'h0F00);
      map_add(1, 21, 16'hF000);
      map_add(1, 22, 16'h000F);
      map_close_slot(1);
      for (int ms = 1; ms < 3; ms++) begin
        for (int s = 0; s < 16; s++)
          if (s / 4 != 1)
            map_add(1, 16 * (ms - 1) + s, 1 << s);
        map_close_slot(1);
      end
      map_add(1, 20, 16'h0220);
      map_add(1, 21, 16'h0040);
      map_add(1, 22, 16'h0003);
      map_add(1, 23, 16'hF000);
      map_close_slot(1);
      map_close(1);
      for (int c = 0; c < 16 + TIMED_RESETS; c++)
        for (int ms = 0; ms < 4; ms++) begin
          n = add_slot(lengths[ms], 1, ms, 1'b1);
          if (ms == 0)
            note_cycle(n);
          if (ms == 2 && c >= 15)
            loss_read_slot.push_back(n);
          make_grants(n);
          base = pick(0, 31);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            plan_fill(gi, 96, 4);
            if (ms == 3 && c >= 15 && c < 15 + TIMED_RESETS && (grants[gi].mask & 16'h0260) != 0)
              timed_reset_grant(gi, base, c - 15);
            else if (ms == 3 && c < 15 && (grants[gi].mask & 16'h0260) != 0) begin
              burst_offset[5] = base;
              burst_offset[6] = base;
              burst_offset[9] = base + 5 * 32;
              grants[gi].W = (grants[gi].k == 2) ? 2 * 60 : 60;
              if (c < 14) begin
                grants[gi].fates = (grants[gi].k == 2) ? F_DISCARD : F_DISCARD | F_LOSE;
                grants[gi].reset_loss = 1'b1;
                reset_loss_grants++;
                if (grants[gi].k == 2) begin
                  reset_sweep_slot.push_back(n);
                  reset_sweep_group.push_back(1);
                  reset_sweep_offset.push_back(real'(c / 2));
                  reset_sweep_grant.push_back(gi);
                  if (c % 2 == 1) begin
                    fault[9] = M_BAD_CRC;
                    expect_counter[C_CRC]++;
                  end
                end
              end
            end
            emit_grant(gi);
          end
        end
    endfunction

    // register port traffic, counters and swaps with pending map accesses
    function void build_registers();
      int n;
      int gi;
      int lengths [6];
      lengths = '{80, 80, 120, 80, 80, 200};
      for (int m = 0; m < 2; m++) begin
        map_clear(m);
        map_add(m, 1 + 16 * m, 16'h000F);
        map_add(m, 2 + 16 * m, 16'h00F0);
        map_add(m, 3 + 16 * m, 16'hFF00);
        map_close_slot(m);
        map_singles(m, 8 * m);
        map_add(m, 9, 16'hFFFF);
        map_close_slot(m);
        map_add(m, 10, 16'h0003);
        map_add(m, 11, (m == 0) ? 16'h0006 : 16'h0004);
        map_add(m, 12, 16'hFFF8);
        map_close_slot(m);
        map_add(m, 13, 16'h0003);
        map_add(m, 14, 16'hFFFC);
        map_close_slot(m);
        map_add(m, 0, 16'h0000);
        map_close_slot(m);
        map_close(m);
      end
      sync_now = SYNC_OTHER;
      sync_limit_now = 20;
      preroll();
      for (int c = 0; c < 4; c++)
        for (int ms = 0; ms < 6; ms++) begin
          n = add_slot(lengths[ms], (c == 3) ? 1 : 0, ms, 1'b1);
          if (ms == 0)
            note_cycle(n);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            plan_fill(gi, 96, 4);
            case (1000 * c + 100 * ms + grants[gi].leaf)
              1002: begin
                fault[5] = M_BAD_CRC;
                expect_counter[C_CRC]++;
              end
              1103: begin
                grants[gi].W = 400;
                grants[gi].fates = F_LOSE;
                expect_counter[C_LOSS]++;
              end
              1105: begin
                fault[5] = M_WRONG_LEAF;
                fault_value[5] = 4;
                expect_counter[C_LEAF]++;
              end
              1209: begin
                fault[5] = M_NO_SYNC;
                expect_counter[C_SYNC]++;
              end
              1414: begin
                grants[gi].W = 14 * 40;
                for (int s = 2; s < 16; s++)
                  burst_offset[s] = pick(0, 32);
                fault[15] = M_LENGTH;
                fault_value[15] = grants[gi].W - 1;
                burst_offset[15] = 14 * 32;
                expect_counter[C_LENGTH]++;
              end
              2001: begin
                fault[0] = M_BAD_CRC;
                expect_counter[C_CRC]++;
              end
              2209: begin
                fault[11] = M_NO_SYNC;
                expect_counter[C_SYNC]++;
              end
              default: ;
            endcase
            for (int s = 0; s < 16; s++)
              if (fault[s] != M_NONE && grants[gi].mask[s])
                grants[gi].fates = F_DISCARD;
            emit_grant(gi);
          end
          if (ms == 3 && c != 3)
            add_decoy(n, 2, pick(0, 96));
        end
    endfunction

    // skewed bursts and groups, a subcarrier shared by two leaves, a later grant of a leaf completing first
    function void build_ordering();
      int n;
      int gi;
      int leaf;
      int length;
      map_clear(0);
      map_add(0, 1, 16'h000F);
      map_add(0, 3, 16'h00F0);
      map_add(0, 12, 16'h0300);
      map_add(0, 17, 16'h4C00);
      map_add(0, 18, 16'hB000);
      map_close_slot(0);
      map_add(0, 9, 16'h0080);
      map_add(0, 12, 16'h2000);
      map_add(0, 2, 16'h0055);
      map_add(0, 19, 16'hDF2A);
      map_close_slot(0);

      // The four random slots hold 18 grants, so that a cycle has 41. In the second cycle the last grant
      // of slot 4 then takes entry 62 of the grant table. The last two grants of slot 4 share a leaf, and
      // the later one's burst is short, so it waits for the earlier one.
      for (int ms = 2; ms < 6; ms++) begin
        random_parts((ms == 3) ? 14 : 16, (ms == 2 || ms == 5) ? 5 : 4);
        map_partition(0, 1'b1, 0);
      end
      map_entry[0][map_first[0][5] - 1][4:0] = map_entry[0][map_first[0][5] - 2][4:0];

      // a held grant, then single grants behind it on subcarrier 0, and on 1, 13 and 14 up to slot 9
      map_add(0, 27, 16'h6103);
      map_close_slot(0);
      for (int ms = 7; ms < 11; ms++) begin
        map_add(0, 21 + ms, 16'h0001);
        if (ms < 10) begin
          map_add(0, ms - 3, 16'h0002);
          map_add(0, ms + 6, 16'h2000);
          map_add(0, ms + 13, 16'h4000);
        end
        map_close_slot(0);
      end
      map_close(0);
      group_delay[1] = 10;
      group_delay[2] = 30;
      sync_limit_now = 26;
      preroll();
      for (int c = 0; c < 6; c++)
        for (int ms = 0; ms < 11; ms++) begin
          case (ms)
            0: length = 110;
            1: length = 80;
            5: length = 170;
            6: length = 140;
            7: length = (c < 2) ? 31 : (c == 3) ? 50 : 49;
            8, 9: length = 31;
            10: length = 100;
            default: length = pick(60, 110);
          endcase
          n = add_slot(length, 0, ms, 1'b1);
          if (ms == 2 && c % 2 == 1)
            slots[n].gap = 4;
          if (ms == 6)
            slots[n].sparse = 16'h0100;
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            leaf = grants[gi].leaf;
            if (ms < 6)
              plan_fill(gi, 20 * 32, 2);
            if (ms == 4 && i == slot_grants.size() - 1) begin
              for (int s = 0; s < 16; s++)
                burst_offset[s] = 0;
              grants[gi].W = grants[gi].k;
            end
            if (ms == 0 && leaf == 3) begin
              for (int s = 4; s < 7; s++)
                burst_offset[s] = pick(0, 64);
              burst_offset[7] = 20 * 32 + pick(0, 31);
              grants[gi].W = 4 * (length - 3 - 22) - 1;
            end
            if (ms == 0 && leaf == 12) begin
              burst_offset[8] = pick(0, 32);
              burst_offset[9] = pick(0, 32);
              grants[gi].W = 2 * (length - 3 - 3);
            end
            // The late group overruns the slot, so the grant is lost 30 words into the next slot of
            // subcarrier 14 and its abort beat meets the beats of the grants in flight there.
            if (ms == 0 && leaf == 17 && c >= 2) begin
              burst_offset[10] = 20 * 32;
              burst_offset[11] = 20 * 32;
              burst_offset[14] = 0;
              grants[gi].W = 3 * (length - 13) - 1;
              grants[gi].fates = F_LOSE;
              expect_counter[C_LOSS]++;
            end
            if (ms == 1 && (leaf == 9 || leaf == 12)) begin
              for (int s = 0; s < 16; s++)
                burst_offset[s] = 0;
              grants[gi].W = (leaf == 9) ? 8 : 10;
            end

            // Subcarrier 8 carries a valid word in every eighth cycle, so the grant overruns its slot on
            // the late group with about 110 words held on each of its other subcarriers, which its queues
            // drop at once when it is lost. Single grants wait behind it on subcarriers 0, 1 and 13, and
            // the short grants on subcarrier 14 leave their words packed in pairs with the next grant's
            // first word.
            // From the third cycle on about 30 words are held, and the grant of slot 7 on subcarrier 0
            // overruns its slot instead. Its loss is marked within a cycle of the held grant's retirement,
            // on either side.
            if (ms >= 6) begin
              for (int s = 0; s < 16; s++)
                burst_offset[s] = 0;
              if (ms == 6)
                grants[gi].W = (c < 2) ? grants[gi].k * 125 - c : grants[gi].k * 45;
              else if (ms == 7 && c >= 2 && grants[gi].mask == 16'h0001)
                grants[gi].W = 100;
              else if (ms == 9 && grants[gi].mask == 16'h4000)
                grants[gi].W = 2;
              else
                grants[gi].W = 1;
              if (ms == 6 || (ms == 7 && c >= 2 && grants[gi].mask == 16'h0001)) begin
                grants[gi].fates = F_LOSE;
                expect_counter[C_LOSS]++;
              end
            end
            emit_grant(gi);
          end
          if (ms == 3)
            for (int s = 0; s < 16; s++) begin
              bit used;
              used = 1'b0;
              foreach (slot_grants[i])
                used |= grants[slot_grants[i]].mask[s];
              if (!used)
                add_decoy(n, s, pick(0, 160));
            end
        end
      second_map_request_slot = slots.size() - 11;
      build_discard_wait_cycles(1);
    endfunction

    // Later cycles of the ordering run, on a second map, with groups 0 to 2 in step and group 3 20
    // words behind them. Slot A gives leaf 10 a grant on all sixteen subcarriers (W of 273, bursts
    // ending with the slot) with no sync field on subcarrier 13, so the grant is discarded at group 3's
    // next strobe. Slot B brings ten grants that cover every subcarrier, whose words wait in the banks
    // until that discard has landed. Leaf 26 alone on subcarrier 7 and leaf 22 on subcarriers 2 and 6 then
    // drain bank 3 through its one read port. Leaf 6's burst on subcarrier 12 ends at least 24 words
    // into the slot on group 3, so the last payload words of slots A and B stay 24 words apart. Slot C
    // is empty and places gc_sync. Every slot B must meet the latency limit at the ports.
    localparam int DISCARD_WAIT_CYCLES = 8;
    localparam int DISCARD_WAIT_LATE_WORDS = 20;
    localparam int DISCARD_WAIT_SYNC_LIMIT = 46;
    int discard_wait_first = -1;
    int discard_wait_slots [$];

    function void build_discard_wait_cycles(int m);
      int n;
      int gi;
      int j;
      int fields;
      int aligned;
      int lengths [3];
      lengths = '{25, 31, 88};
      map_clear(m);
      map_add(m, 10, 16'hFFFF);
      map_close_slot(m);
      map_add(m, 26, 16'h0080);
      map_add(m, 22, 16'h0044);
      map_add(m, 6, 16'h1000);
      map_add(m, 20, 16'h0110);
      map_add(m, 9, 16'h6020);
      map_add(m, 21, 16'h0208);
      map_add(m, 28, 16'h8000);
      map_add(m, 25, 16'h0002);
      map_add(m, 13, 16'h0001);
      map_add(m, 16, 16'h0C00);
      map_close_slot(m);
      map_add(m, 0, 0);
      map_close_slot(m);
      map_close(m);

      // idle words before slot A bring groups 0 to 2 into one fclk cycle and group 3 behind them
      aligned = group_delay[3] - DISCARD_WAIT_LATE_WORDS;
      for (int g = 0; g < 3; g++)
        if (group_delay[g] > aligned)
          aligned = group_delay[g];
      for (int g = 0; g < 4; g++)
        repeat (aligned + ((g == 3) ? DISCARD_WAIT_LATE_WORDS : 0) - group_delay[g])
          gap_index[g].push_back(slots[$].start + slots[$].length + group_delay[g]);

      for (int c = 0; c < DISCARD_WAIT_CYCLES; c++)
        for (int ms = 0; ms < 3; ms++) begin
          n = add_slot(lengths[ms], m, ms, 1'b1);
          if (c == 0 && ms == 0)
            discard_wait_first = n;
          if (ms == 1)
            discard_wait_slots.push_back(n);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            case (grants[gi].leaf)
              10: grants[gi].W = 273;
              26: grants[gi].W = 25;
              22: grants[gi].W = 51;
              6: grants[gi].W = 22;
              20, 21: grants[gi].W = 49;
              9: grants[gi].W = 16;
              28: grants[gi].W = 1;
              25: grants[gi].W = 11;
              13: grants[gi].W = 8;
              default: grants[gi].W = 23;
            endcase
            j = 0;
            for (int s = 0; s < 16; s++) begin
              if (!grants[gi].mask[s])
                continue;
              fields = 3 + share_of(j, grants[gi].k, grants[gi].W);
              burst_offset[s] = (ms == 0) ? 32 * (lengths[ms] - fields) - pick(0, 31)
                                          : pick(0, 32 * (lengths[ms] - fields));
              j++;
            end
            if (ms == 0) begin
              fault[13] = M_NO_SYNC;
              grants[gi].fates = F_DISCARD;
              expect_counter[C_SYNC]++;
            end
            emit_grant(gi);
          end
        end
    endfunction

    // each slot B against the latency limit at the ports
    function void check_discard_wait_cycles();
      real latency;
      real worst;
      int worst_at;
      worst = 0.0;
      worst_at = -1;
      foreach (discard_wait_slots[i]) begin
        if (slots[discard_wait_slots[i]].done != slots[discard_wait_slots[i]].expect_done) begin
          fail($sformatf("slot %0d after a discarded grant on every subcarrier ended %0d of its %0d grants",
                         discard_wait_slots[i], slots[discard_wait_slots[i]].done,
                         slots[discard_wait_slots[i]].expect_done));
          continue;
        end
        latency = real'(slots[discard_wait_slots[i]].last_beat_ps - slot_launch_ps(discard_wait_slots[i])) /
                  real'(core_period_ps);
        $display("slot %0d after a discarded grant on every subcarrier: last final beat %0.2f cycles %s",
                 discard_wait_slots[i], latency, "after its last word");
        if (latency > worst) begin
          worst = latency;
          worst_at = discard_wait_slots[i];
        end
        if (latency > PORT_LATENCY_LIMIT)
          fail($sformatf("slot %0d after a discarded grant on every subcarrier: %0.2f cycles at the ports, above %0.2f",
                         discard_wait_slots[i], latency, PORT_LATENCY_LIMIT));
      end
      $display("slots after a discarded grant on every subcarrier: worst %0.2f cycles at the ports (slot %0d)", worst,
               worst_at);
      $display("FIGURE discard_wait_latency_cycles %0.2f", worst);
    endfunction

    // The last slot of the first map has its only burst on subcarrier 0 in its first words, so no
    // burst is being acquired when SYNC_LIMIT changes.
    task automatic control_discard_wait();
      longint drain_start;
      wait_index(0, slots[discard_wait_first - 1].start + 40);
      reg_write(REG_SYNC_LIMIT, 32'(DISCARD_WAIT_SYNC_LIMIT));
      if ($time > index_ps(0, slots[discard_wait_first - 1].start + 60))
        fail($sformatf("SYNC_LIMIT written after word 60 of slot %0d", discard_wait_first - 1));
      wait_until(slot_end_ps(slots.size() - 1));
      drain_start = core_cycle;
      while (open_grants() != 0 && core_cycle - drain_start < DRAIN_LIMIT_CYCLES)
        repeat (50)
          @(posedge core_clk);
      check_discard_wait_cycles();
    endtask

    // back-to-back short slots at the least slot length
    function void build_short_slots();
      int n;
      int gi;
      int length;
      int W;
      map_clear(0);
      for (int ms = 0; ms < 9; ms++)
        map_singles(0, 16 * (ms % 2));
      map_close(0);
      sync_limit_now = 40;
      preroll();
      for (int c = 0; c < 8; c++)
        for (int ms = 0; ms < 9; ms++) begin
          length = (ms == 8) ? 84 : (c < 3 || c >= 6) ? 24 : 36;
          W = (c < 3 || c >= 6) ? 21 : 33;
          n = add_slot(length, 0, ms, 1'b1);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            grants[gi].W = W;
            for (int s = 0; s < 16; s++)
              burst_offset[s] = 0;

            // In the second and third cycles the grants on subcarriers 0 and 1, the first two of a
            // slot in walk order, carry one word and end early, and the grant on subcarrier 2
            // overruns each 24-word slot. At those strobes the grant table holds two free entries,
            // the places of the first two grants of the previous slot, and then the lost grant's,
            // which stays in use until its abort beat has left. The walk takes the two free entries
            // for the slot three ahead in consecutive cycles and must then wait for the third.
            if ((c == 1 || c == 2) && grants[gi].mask < 16'h0004)
              grants[gi].W = 1;
            if ((c == 1 || c == 2) && ms < 8 && grants[gi].mask == 16'h0004) begin
              grants[gi].W = 40;
              grants[gi].fates = F_LOSE;
              expect_counter[C_LOSS]++;
            end

            // four slots with half their bursts missing keep those grants until the next strobe,
            // so the walk waits for free grants in the middle of a slot four slots on
            // The upper half misses in one cycle and the lower half in the next, so that discarded
            // grants fall on every place of the walk modulo 64 and none may count as a loss.
            if (c >= 6 && ms < 4 && ((grants[gi].mask >= 16'h0100) == (c == 6))) begin
              fault[$clog2(grants[gi].mask)] = M_NO_SYNC;
              grants[gi].fates = F_DISCARD;
              expect_counter[C_SYNC]++;
            end
            emit_grant(gi);
          end
        end
      second_map_request_slot = slots.size() - 9;
      build_cut_slots();
      later_map_request_slot[ABORT_ORDER_MAP] = slots.size() - 5;
      build_abort_order_cycles(ABORT_ORDER_MAP);
      measure_latency = 1'b1;
    endfunction

    // Later cycles of the errors run, on a third map, with a bank full at a strobe. In the first slot
    // of each set a grant on subcarriers full and sparse overruns on both, and sparse is valid in
    // every eighth word, so the grant's beats wait and its words fill the bank of full within a few
    // words of the strobe. Thirteen single grants overrun beside it, so that the losses of the strobe wait
    // for the grant table. In the second slot a grant passes its header on partner and then on full,
    // 0 to 2 words later, and its words meet the full bank, while seven grants on pairs pass theirs
    // right after the strobe. The third slot gives every leaf a normal grant. Each cycle makes the
    // first slot one word longer, which moves the strobe against the fill of the bank.
    function void build_full_bank(int m);
      int n;
      int gi;
      int set;
      int full;
      int sparse;
      int partner;
      int leaf;
      int length;
      int rest [$];
      int full_sub [4];
      int sparse_sub [4];
      int partner_sub [4];
      full_sub = '{3, 6, 10, 15};
      sparse_sub = '{12, 9, 0, 5};
      partner_sub = '{1, 4, 11, 13};
      map_clear(m);
      for (int t = 0; t < 4; t++) begin
        full = full_sub[t];
        sparse = sparse_sub[t];
        partner = partner_sub[t];
        map_add(m, 0, (1 << full) | (1 << sparse));
        map_add(m, 1, 1 << partner);
        leaf = 2;
        for (int s = 0; s < 16; s++)
          if (s != full && s != sparse && s != partner) begin
            map_add(m, leaf, 1 << s);
            leaf++;
          end
        map_close_slot(m);
        map_add(m, 15, (1 << full) | (1 << partner));
        rest.delete();
        for (int s = 0; s < 16; s++)
          if (s != full && s != partner)
            rest.push_back(s);
        for (int p = 0; p < 7; p++)
          map_add(m, 16 + p, (1 << rest[2 * p]) | (1 << rest[2 * p + 1]));
        map_close_slot(m);
        map_singles(m, 0);
      end
      map_close(m);
      for (int c = 0; c < FULL_BANK_CYCLES; c++)
        for (int ms = 0; ms < 12; ms++) begin
          set = ms / 3;
          full = full_sub[set];
          sparse = sparse_sub[set];
          partner = partner_sub[set];
          case (ms % 3)
            0: length = FULL_BANK_SLOT_WORDS - FULL_BANK_CYCLES / 2 + c;
            1: length = 60;
            default: length = 64;
          endcase
          n = add_slot(length, m, ms, 1'b1);
          if (ms % 3 == 0)
            slots[n].sparse = 1 << sparse;
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            for (int s = 0; s < 16; s++)
              burst_offset[s] = 0;
            case (ms % 3)
              0: begin
                if (grants[gi].mask == (1 << partner))
                  grants[gi].W = 40;
                else begin
                  grants[gi].W = grants[gi].k * 600;
                  grants[gi].fates = F_LOSE;
                  expect_counter[C_LOSS]++;
                end
              end
              1: begin
                grants[gi].W = 80;
                if (grants[gi].mask[full]) begin
                  burst_offset[full] = 32 * ((set + c) % 3);
                  grants[gi].fates = F_PASS | F_LOSE;
                  full_bank_grants.push_back(gi);
                end
              end
              default: grants[gi].W = 40;
            endcase
            emit_grant(gi);
          end
        end
    endfunction

    // Cycles of the widths run on a second map: grants on two subcarriers, whose rows take two
    // words a cycle as the rows of odd widths do. Slot A holds twelve grants, four of them on two
    // subcarriers, with every burst ending in one word and the grant on subcarriers 2 and 13 last in
    // the map. Slot B holds fourteen single grants of 41 words and, last in the map, a grant of 82
    // words on subcarriers 0 and 13, all ending in one word. A grant cycle is A, A, B, A and a B long
    // enough for gc_sync. All four groups are moved onto one phase, and each cycle moves it by a
    // thirty-second of a core period against core_clk.
    localparam int EVEN_STEPS = 32;
    localparam int EVEN_MAP = 1;
    localparam int EVEN_WAIT_LIMIT = 24;
    localparam int EVEN_CYCLE_SLOTS = 5;
    localparam bit EVEN_SLOT_B [EVEN_CYCLE_SLOTS] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
    int even_beat_first [$];
    longint even_beat_ps [$];
    longint even_sent_ps [$];
    int even_beats_seen [$];
    int even_late_sends = 0;
    real even_longest_wait = 0.0;

    function void build_even_width_cycles(int m);
      int leaves [12];
      int masks [12];
      int lengths [12];
      int single_leaves [14];
      int n;
      int gi;
      int j;
      int end_word;
      int bit_offset;
      leaves = '{12, 15, 2, 4, 30, 13, 23, 14, 18, 29, 8, 19};
      masks = '{16'h0002, 16'h8000, 16'h0018, 16'h0080, 16'h0400, 16'h0020, 16'h0001, 16'h0200, 16'h0040,
                16'h4100, 16'h1800, 16'h2004};
      lengths = '{25, 24, 66, 32, 26, 25, 29, 27, 26, 57, 50, 64};
      single_leaves = '{1, 3, 5, 6, 7, 9, 10, 11, 16, 17, 20, 21, 22, 24};
      map_clear(m);
      for (int ms = 0; ms < EVEN_CYCLE_SLOTS; ms++) begin
        if (EVEN_SLOT_B[ms]) begin
          j = 0;
          for (int s = 1; s < 16; s++)
            if (s != 13) begin
              map_add(m, single_leaves[j], 1 << s);
              j++;
            end
          map_add(m, 0, 16'h2001);
        end else
          for (int i = 0; i < 12; i++)
            map_add(m, leaves[i], masks[i]);
        map_close_slot(m);
      end
      map_close(m);
      sync_limit_now = 40;
      for (int step = 1; step <= EVEN_STEPS; step++)
        for (int ms = 0; ms < EVEN_CYCLE_SLOTS; ms++) begin
          n = add_slot(0, m, ms, 1'b1);
          if (ms == 0) begin
            note_cycle(n);
            phase_step_slot[step] = n;
            phase_target_ps[step] = longint'(step - 1) * core_period_ps / EVEN_STEPS;
            phase_together[step] = 1'b1;
          end
          slots[n].phase_step = step;
          end_word = EVEN_SLOT_B[ms] ? pick(44, 45) : pick(36, 37);
          bit_offset = pick(1, 31);
          fit_length(n, end_word + pick(1, 3), (ms == EVEN_CYCLE_SLOTS - 1) ? 56 : 38);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            if (!EVEN_SLOT_B[ms])
              grants[gi].W = lengths[i];
            else
              grants[gi].W = 41 * grants[gi].k;
            j = 0;
            for (int s = 0; s < 16; s++)
              if (grants[gi].mask[s]) begin
                burst_offset[s] = 32 * (end_word - 3 - share_of(j, grants[gi].k, grants[gi].W)) + bit_offset;
                j++;
              end
            emit_grant(gi);
          end
        end
      phase_steps_used = EVEN_STEPS + 1;
    endfunction

    // launch of the lane word that completes each beat at the pins, for slots with every word valid
    function void even_plan_beats();
      int gi;
      int n;
      int g;
      int spare;
      int fields;
      int w;
      int beat;
      int v;
      longint launch;
      foreach (grants[i]) begin
        even_beat_first.push_back(even_beat_ps.size());
        even_beats_seen.push_back(0);
        for (int b = 0; b < beat_count(grants[i].W); b++) begin
          even_beat_ps.push_back(0);
          even_sent_ps.push_back(0);
        end
      end
      foreach (bursts[bi]) begin
        gi = bursts[bi].grant;
        if (gi < 0)
          continue;
        n = bursts[bi].slot;
        if (slots[n].map != EVEN_MAP)
          continue;
        g = bursts[bi].sub / 4;
        spare = 16 - first_lanes(grants[gi].W);
        fields = 3 + share_of(bursts[bi].first, bursts[bi].step, bursts[bi].length);
        for (int f = 3; f < fields; f++) begin
          w = bursts[bi].first + bursts[bi].step * (f - 3);
          beat = (w + spare) / 16;
          v = (bursts[bi].offset + 32 * (f + 1) - 1) / 32;
          launch = index_ps(g, slots[n].start + group_delay[g] + v);
          if (launch > even_beat_ps[even_beat_first[gi] + beat])
            even_beat_ps[even_beat_first[gi] + beat] = launch;
        end
      end
    endfunction

    // a beat of grant gi has left: no older grant may hold a beat whose words have all been at the
    // pins for EVEN_WAIT_LIMIT cycles or more
    function void even_beat_left(int gi, int oldest);
      real waited;
      even_sent_ps[even_beat_first[gi] + even_beats_seen[gi]] = last_posedge_ps;
      for (int older = oldest; older < gi; older++) begin
        if (grants[older].fates == 0 || grants[older].outcome != 0 || slots[grants[older].slot].map != EVEN_MAP)
          continue;
        for (int b = grants[older].beats; b < beat_count(grants[older].W); b++) begin
          if (even_beat_ps[even_beat_first[older] + b] == 0)
            continue;
          waited = real'(last_posedge_ps - even_beat_ps[even_beat_first[older] + b]) / real'(core_period_ps);
          if (waited > even_longest_wait)
            even_longest_wait = waited;
          if (waited >= real'(EVEN_WAIT_LIMIT)) begin
            even_late_sends++;
            fail($sformatf("%s sent beat %0d while beat %0d of the older %s had had its words at the pins for %0.2f cycles",
                           grant_name(gi), even_beats_seen[gi], b, grant_name(older), waited));
          end
        end
      end
    endfunction

    // latency of every slot at the ports, and the beats of the 82-word grants
    function void even_results();
      int n;
      int kind;
      int gi;
      real latency;
      real gap;
      real worst [2];
      int worst_step [2];
      real step_latency [EVEN_STEPS + 1][2];
      real widest_gap;
      real slowest_beat;
      worst = '{0.0, 0.0};
      worst_step = '{-1, -1};
      widest_gap = 0.0;
      slowest_beat = 0.0;
      foreach (slots[i]) begin
        if (!slots[i].process || slots[i].map != EVEN_MAP)
          continue;
        kind = EVEN_SLOT_B[slots[i].map_slot];
        if (slots[i].done != slots[i].expect_done) begin
          fail($sformatf("slot %0d: %0d of %0d grants completed", i, slots[i].done, slots[i].expect_done));
          continue;
        end
        latency = real'(slots[i].last_beat_ps - slot_launch_ps(i)) / real'(core_period_ps);
        if (latency > step_latency[slots[i].phase_step][kind])
          step_latency[slots[i].phase_step][kind] = latency;
        if (latency > worst[kind]) begin
          worst[kind] = latency;
          worst_step[kind] = slots[i].phase_step;
        end
        if (latency > PORT_LATENCY_LIMIT)
          fail($sformatf("slot %0d (%s) %0.2f cycles at the ports, above %0.2f", i,
                         kind == 0 ? "twelve grants" : "82-word grant", latency, PORT_LATENCY_LIMIT));
      end
      foreach (grants[i]) begin
        if (slots[grants[i].slot].map != EVEN_MAP)
          continue;
        if ($test$plusargs("trace") && grants[i].k == 2)
          for (int b = 0; b < beat_count(grants[i].W); b++)
            $display("trace: %s beat %0d complete at %0.2f, sent at %0.2f cycles from the slot's last word", grant_name(i), b,
                     real'(even_beat_ps[even_beat_first[i] + b] - slot_launch_ps(grants[i].slot)) / real'(core_period_ps),
                     real'(even_sent_ps[even_beat_first[i] + b] - slot_launch_ps(grants[i].slot)) / real'(core_period_ps));
        if (grants[i].W != 82)
          continue;
        for (int b = 0; b < beat_count(grants[i].W); b++) begin
          gap = real'(even_sent_ps[even_beat_first[i] + b] - even_beat_ps[even_beat_first[i] + b]) / real'(core_period_ps);
          if (gap > slowest_beat)
            slowest_beat = gap;
          if (b == 0)
            continue;
          gap = real'(even_sent_ps[even_beat_first[i] + b] - even_sent_ps[even_beat_first[i] + b - 1]) / real'(core_period_ps);
          if (gap > widest_gap)
            widest_gap = gap;
        end
      end
      for (int p = 1; p <= EVEN_STEPS; p++)
        $display("even widths step %0d (groups together, fclk %0d ps later): twelve grants %0.2f, 82-word grant %0.2f cycles",
                 p - 1, phase_target_ps[p], step_latency[p][0], step_latency[p][1]);
      $display("slots of twelve grants: worst %0.2f cycles at the ports at step %0d (%0.2f at the pins)", worst[0],
               worst_step[0] - 1, worst[0] + 0.49);
      $display("slots of the 82-word grant: worst %0.2f cycles at the ports at step %0d (%0.2f at the pins)", worst[1],
               worst_step[1] - 1, worst[1] + 0.49);
      $display("82-word grants: beats at most %0.2f cycles apart, each at most %0.2f cycles after its words reached the pins",
               widest_gap, slowest_beat);
      $display("longest wait of an older grant's complete beat while a younger grant sent: %0.2f cycles (limit %0d), %0d sends at the limit or above",
               even_longest_wait, EVEN_WAIT_LIMIT, even_late_sends);
    endfunction

    // last payload words of consecutive slots at least 24 words apart, from the slot before the
    // second map's on
    function void even_slot_spacing();
      int previous;
      int last;
      previous = -1;
      foreach (slots[n]) begin
        if (!slots[n].process)
          continue;
        last = 0;
        for (int g = 0; g < 4; g++)
          if (int'(slots[n].last_index[g]) > last)
            last = int'(slots[n].last_index[g]);
        if (last == 0)
          continue;
        if (slots[n].map == EVEN_MAP && previous >= 0 && last - previous < 24)
          scenario_error($sformatf("slot %0d ends %0d words after the slot before", n, last - previous));
        previous = last;
      end
    endfunction

    task automatic control_even_width_cycles();
      int oldest;
      longint limit_ps;
      even_slot_spacing();
      even_plan_beats();
      oldest = 0;
      limit_ps = slot_end_ps(last_processed_slot()) + DRAIN_LIMIT_CYCLES * core_period_ps;
      while ($time < limit_ps) begin
        @(negedge core_clk);
        #1;
        for (int gi = oldest; gi < grants.size(); gi++)
          if (grants[gi].beats != even_beats_seen[gi]) begin
            if (slots[grants[gi].slot].map == EVEN_MAP)
              even_beat_left(gi, oldest);
            refill_beat_left(gi);
            even_beats_seen[gi] = grants[gi].beats;
          end
        while (oldest < grants.size() && (grants[oldest].fates == 0 || grants[oldest].outcome != 0))
          oldest++;
        if (oldest == grants.size())
          break;
      end
      even_results();
    endtask

    // the case shared with the reference model
    function void build_shared();
      int position;
      int entries;
      int slot_count;
      int n;
      int length;
      int grant_count;
      int W;
      int last_length;
      $readmemh("tests/cases/shared_case.hex", case_memory);
      $readmemh("tests/cases/shared_expected.hex", expected_memory);
      if (case_memory[0] != CASE_MAGIC) begin
        scenario_error("tests/cases/shared_case.hex missing or without its magic word");
        return;
      end
      entries = int'(case_memory[1]);
      map_clear(0);
      for (int e = 0; e < entries; e++) begin
        map_entry[0][e] = case_memory[2 + e];
        map_size[0]++;
        if (case_memory[2 + e][21]) begin
          map_slots[0]++;
          map_first[0][map_slots[0]] = map_size[0];
        end
      end
      position = 2 + entries;
      slot_count = int'(case_memory[position]);
      position++;
      preroll();
      last_length = 24;
      for (int slot = 0; slot < slot_count; slot++) begin
        length = int'(case_memory[position]);
        grant_count = int'(case_memory[position + 1]);
        position += 2;
        n = add_slot(length, 0, slot % map_slots[0], 1'b1);
        last_length = length;
        make_grants(n);
        if (grant_count != slot_grants.size())
          scenario_error($sformatf("case slot %0d has %0d grants, its map slot %0d", slot, grant_count,
                                   slot_grants.size()));
        foreach (slot_grants[i]) begin
          W = int'(case_memory[position]);
          position++;
          grants[slot_grants[i]].W = W;
          grants[slot_grants[i]].file_base = file_words.size();
          for (int w = 0; w < W; w++)
            file_words.push_back(case_memory[position + w]);
          position += W;
        end
        for (int s = 0; s < 16; s++)
          burst_offset[s] = int'(case_memory[position + s]);
        position += 16;
        foreach (slot_grants[i])
          emit_grant(slot_grants[i]);
      end
      for (int tail = slot_count; tail < slot_count + 2; tail++)
        void'(add_slot(last_length, -1, 0, 1'b0));
    endfunction

    // the bench's expected beats against the model's
    function void compare_with_model();
      int position;
      bit [31:0] word;
      bit [511:0] data;
      int lanes;
      int mismatches;
      position = 0;
      mismatches = 0;
      foreach (grants[gi]) begin
        if (grants[gi].fates == 0)
          continue;
        for (int beat = 0; beat < beat_count(grants[gi].W); beat++) begin
          lanes = expected_lanes(gi, beat);
          word = 32'(grants[gi].leaf) | (32'(beat == beat_count(grants[gi].W) - 1) << 5) | (32'(lanes) << 8);
          data = expected_data(gi, beat);
          if (expected_memory[position] != word) begin
            mismatches++;
            if (mismatches < 5)
              fail($sformatf("model and bench disagree on %s beat %0d: model tag word %08h, bench %08h", grant_name(gi),
                             beat, expected_memory[position], word));
          end
          for (int m = 0; m < 16; m++)
            if (expected_memory[position + 1 + m] != data[32 * m +: 32]) begin
              mismatches++;
              if (mismatches < 5)
                fail($sformatf("model and bench disagree on %s beat %0d lane %0d: model %08h, bench %08h",
                               grant_name(gi), beat, m, expected_memory[position + 1 + m], data[32 * m +: 32]));
            end
          position += 17;
          if (position + 17 >= CASE_WORDS) begin
            fail("model beats overrun the bench's buffer");
            return;
          end
        end
      end
      if (expected_memory[position] != 32'hFFFF_FFFF)
        fail($sformatf("model list does not end where the bench's does (word %0d holds %08h)", position,
                       expected_memory[position]));
      if (mismatches == 0)
        $display("shared case: %0d words of expected beats agree with the model", position);
    endfunction

    // Later cycles of the short_slots run, on a second map. Slot 0 of each cycle holds sixteen single
    // grants (leaves 0 to 15) whose bursts start at the strobe and name a length of 40, so 21 payload
    // words arrive before the next strobe cuts all sixteen, and each must end with an abort beat.
    // Slots 1 to 3 hold sixteen one-word single grants (leaves 16 to 31, 0 to 15 and 16 to 31) whose
    // bursts end with the slot, so that slot 1 waits for the abort beats on its subcarriers and slot 2
    // for those of its leaves. Slot 4 is empty and long enough for gc_sync. The run starts group 3 one
    // fclk cycle ahead of the others, and an idle word on group 3 before the first of these cycles
    // brings the strobes and words of the four groups into one fclk cycle, in group order, as in the
    // latency run. A cycle of 154 words moves the slots against core_clk, so that 24 cycles come
    // within 0.07 cycle of every phase.
    localparam int CUT_MAP = 1;
    localparam int CUT_CYCLES = 24;
    localparam int CUT_SLOT_WORDS = 24;
    localparam int CUT_EMPTY_WORDS = 58;
    localparam int CUT_LENGTH = 40;
    localparam real CUT_SPREAD_LIMIT = 15.0;

    function void build_cut_slots();
      int n;
      int gi;
      int sub;
      map_clear(CUT_MAP);
      map_singles(CUT_MAP, 0);
      map_singles(CUT_MAP, 16);
      map_singles(CUT_MAP, 0);
      map_singles(CUT_MAP, 16);
      map_add(CUT_MAP, 0, 0);
      map_close_slot(CUT_MAP);
      map_close(CUT_MAP);
      gap_index[3].push_back(slots[$].start + slots[$].length);
      for (int c = 0; c < CUT_CYCLES; c++)
        for (int ms = 0; ms < 5; ms++) begin
          n = add_slot((ms == 4) ? CUT_EMPTY_WORDS : CUT_SLOT_WORDS, CUT_MAP, ms, 1'b1);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            sub = $clog2(grants[gi].mask);
            if (ms == 0) begin
              grants[gi].W = CUT_LENGTH;
              grants[gi].fates = F_LOSE;
              expect_counter[C_LOSS]++;
              burst_offset[sub] = 0;
            end else begin
              grants[gi].W = 1;
              grants[gi].check_empty = 1'b1;
              burst_offset[sub] = 32 * (CUT_SLOT_WORDS - 4) - pick(0, 31);
            end
            emit_grant(gi);
          end
        end
    endfunction

    // The four groups must bring the first cut slot's strobe in one fclk cycle. Once the traffic has
    // drained, the sixteen abort beats of each cut slot must leave in sixteen consecutive cycles, so
    // 15 cycles from the first to the last, and the last final beat of each one-word slot within the
    // latency limit at the ports.
    task control_cut_slots();
      longint drain_start;
      longint first_abort [];
      longint last_abort [];
      int aborted [];
      int n;
      int cut_slots;
      int measured [4];
      int worst_at [4];
      real spread;
      real latency;
      real worst [4];
      foreach (slots[i])
        if (slots[i].map == CUT_MAP && slots[i].map_slot == 0) begin
          for (int g = 1; g < 4; g++)
            if (strobe_ps(i, g) - strobe_ps(i, 0) != group_phase_ps[g] - group_phase_ps[0])
              fail($sformatf("group %0d brings the strobe of cut slot %0d %0d ps after group 0, expected %0d", g, i,
                             strobe_ps(i, g) - strobe_ps(i, 0), group_phase_ps[g] - group_phase_ps[0]));
          break;
        end
      while ($time < slot_end_ps(last_processed_slot()))
        @(posedge core_clk);
      drain_start = core_cycle;
      while (open_grants() != 0 && core_cycle - drain_start < DRAIN_LIMIT_CYCLES)
        repeat (50)
          @(posedge core_clk);
      first_abort = new[slots.size()];
      last_abort = new[slots.size()];
      aborted = new[slots.size()];
      foreach (grants[gi]) begin
        n = grants[gi].slot;
        if (grants[gi].outcome != F_LOSE)
          continue;
        if (aborted[n] == 0 || grants[gi].end_ps < first_abort[n])
          first_abort[n] = grants[gi].end_ps;
        if (grants[gi].end_ps > last_abort[n])
          last_abort[n] = grants[gi].end_ps;
        aborted[n]++;
      end
      cut_slots = 0;
      for (int kind = 0; kind < 4; kind++) begin
        measured[kind] = 0;
        worst[kind] = 0.0;
        worst_at[kind] = -1;
      end
      foreach (slots[i]) begin
        if (!slots[i].process || slots[i].map != CUT_MAP || slots[i].map_slot > 3)
          continue;
        if (slots[i].map_slot == 0) begin
          cut_slots++;
          if (aborted[i] != 16) begin
            fail($sformatf("cut slot %0d ended %0d of its 16 grants with an abort beat", i, aborted[i]));
            continue;
          end
          spread = real'(last_abort[i] - first_abort[i]) / real'(core_period_ps);
          if ($test$plusargs("trace"))
            $display("trace: slot %0d abort beats from %0t to %0t ps, %0.2f cycles", i, first_abort[i], last_abort[i],
                     spread);
          if (spread > CUT_SPREAD_LIMIT)
            fail($sformatf("cut slot %0d: its 16 abort beats spread over %0.2f cycles, above %0.1f", i, spread,
                           CUT_SPREAD_LIMIT));
        end else begin
          if (slots[i].done != slots[i].expect_done) begin
            fail($sformatf("one-word slot %0d completed %0d of %0d grants", i, slots[i].done, slots[i].expect_done));
            continue;
          end
          latency = real'(slots[i].last_beat_ps - slot_launch_ps(i)) / real'(core_period_ps);
          if (latency > PORT_LATENCY_LIMIT)
            fail($sformatf("one-word slot %0d (slot %0d of its cycle): %0.2f cycles at the ports, above %0.2f", i,
                           slots[i].map_slot, latency, PORT_LATENCY_LIMIT));
        end
        measured[slots[i].map_slot]++;
        if (slots[i].map_slot == 0 ? spread > worst[0] : latency > worst[slots[i].map_slot]) begin
          worst[slots[i].map_slot] = slots[i].map_slot == 0 ? spread : latency;
          worst_at[slots[i].map_slot] = i;
        end
      end
      if (cut_slots != CUT_CYCLES)
        fail($sformatf("%0d cut slots, expected %0d", cut_slots, CUT_CYCLES));
      $display("cut slots: %0d, sixteen abort beats over at most %0.2f cycles from first to last (slot %0d)",
               measured[0], worst[0], worst_at[0]);
      for (int kind = 1; kind < 4; kind++) begin
        if (measured[kind] != CUT_CYCLES)
          fail($sformatf("%0d of %0d one-word slots %0d of a cycle measured", measured[kind], CUT_CYCLES, kind));
        $display("one-word slots %0d of a cycle: %0d, worst %0.2f cycles at the ports (slot %0d)", kind,
                 measured[kind], worst[kind], worst_at[kind]);
      end
      check_abort_order_cycles();
    endtask

    // Later cycles of the short_slots run, on a third map of four pairs of slots, each pair with one
    // group twenty words behind the others: group 3 in the first pair, then groups 2, 1 and 0. Slot A of
    // a pair gives leaf 16 + s a single grant on each subcarrier s of the late group, first in the map,
    // and leaf s one on each of the other twelve subcarriers after them. The late group is valid in
    // every eighth word of the slot, and its grants of 4 to 7 words end in the same valid word, so that
    // each header reaches the pins more than 40 cycles before the last word. The grants on the other
    // groups overrun the slot, and their twelve abort beats come while the last words on the late group
    // arrive, 3 to 10 words after the strobe that cuts them, one word later in each pair. Slot B is
    // empty, and idle words at its end put the next pair's late group behind the others.
    localparam int ABORT_ORDER_MAP = 2;
    localparam int ABORT_ORDER_PAIRS = 8;
    localparam int ABORT_ORDER_LATE_WORDS = 20;
    localparam int ABORT_ORDER_FIRST_WORDS = 3;
    localparam int ABORT_ORDER_LAST_VALID = 10;
    localparam int ABORT_ORDER_EMPTY_WORDS = 80;
    int abort_order_slots [$];
    int abort_order_late [$];

    function int abort_order_late_group(int pair);
      return 3 - pair % 4;
    endfunction

    function void build_abort_order_cycles(int m);
      int n;
      int gi;
      int sub;
      int late;
      int length;
      int behind;
      int lag [4];
      map_clear(m);
      for (int pair = 0; pair < 4; pair++) begin
        late = abort_order_late_group(pair);
        for (int s = 4 * late; s < 4 * late + 4; s++)
          map_add(m, s + 16, 1 << s);
        for (int s = 0; s < 16; s++)
          if (s / 4 != late)
            map_add(m, s, 1 << s);
        map_close_slot(m);
        map_add(m, 0, 0);
        map_close_slot(m);
      end
      map_close(m);
      lag = '{default: 0};
      for (int pair = 0; pair < ABORT_ORDER_PAIRS; pair++) begin
        late = abort_order_late_group(pair);

        // the others catch up with the group late so far, and the next late group falls behind them
        behind = 0;
        for (int g = 0; g < 4; g++)
          if (lag[g] > behind)
            behind = lag[g];
        for (int g = 0; g < 4; g++)
          repeat (behind + ((g == late) ? ABORT_ORDER_LATE_WORDS : 0) - lag[g]) begin
            gap_index[g].push_back(slots[$].start + slots[$].length + group_delay[g]);
            lag[g]++;
          end

        length = SPARSE_PERIOD * ABORT_ORDER_LAST_VALID + ABORT_ORDER_LATE_WORDS - ABORT_ORDER_FIRST_WORDS - pair;
        n = add_slot(length, m, 2 * (pair % 4), 1'b1);
        abort_order_slots.push_back(n);
        abort_order_late.push_back(late);
        slots[n].sparse = 16'hF << (4 * late);
        make_grants(n);
        foreach (slot_grants[i]) begin
          gi = slot_grants[i];
          sub = $clog2(grants[gi].mask);
          if (sub / 4 == late) begin
            grants[gi].W = 4 + sub % 4;
            burst_offset[sub] = 32 * (ABORT_ORDER_LAST_VALID - 2 - grants[gi].W) - pick(0, 31);
          end else begin
            grants[gi].W = 2 * length;
            grants[gi].fates = F_LOSE;
            expect_counter[C_LOSS]++;
            burst_offset[sub] = pick(0, 32 * 8);
          end
          emit_grant(gi);
        end
        n = add_slot(ABORT_ORDER_EMPTY_WORDS, m, 2 * (pair % 4) + 1, 1'b1);
        make_grants(n);
      end
    endfunction

    // abort beats of each slot A against the beats of its older grants, counted from the fclk edge
    // that launches the strobe on the first group that is not late, which cuts the twelve grants
    function void check_abort_order_cycles();
      int n;
      int late;
      int early;
      int aborts;
      int among;
      int older;
      longint cut_ps;
      longint first_abort;
      longint last_abort;
      longint first_beat;
      longint last_beat;
      longint last_word;
      foreach (abort_order_slots[i]) begin
        n = abort_order_slots[i];
        late = abort_order_late[i];
        early = (late == 0) ? 1 : 0;
        cut_ps = index_ps(early, slots[n + 1].start + group_delay[early]);
        aborts = 0;
        older = 0;
        among = 0;
        foreach (grants[gi]) begin
          if (grants[gi].slot != n || grants[gi].outcome != F_LOSE)
            continue;
          if (aborts == 0 || grants[gi].end_ps < first_abort)
            first_abort = grants[gi].end_ps;
          if (aborts == 0 || grants[gi].end_ps > last_abort)
            last_abort = grants[gi].end_ps;
          aborts++;
        end
        foreach (grants[gi]) begin
          if (grants[gi].slot != n || $clog2(grants[gi].mask) / 4 != late || grants[gi].outcome != F_PASS)
            continue;
          if (older == 0 || grants[gi].end_ps < first_beat)
            first_beat = grants[gi].end_ps;
          if (older == 0 || grants[gi].end_ps > last_beat)
            last_beat = grants[gi].end_ps;
          last_word = index_ps(late, int'(grants[gi].payload_index[late]) - 1);
          older++;
          among += aborts != 0 && grants[gi].end_ps > first_abort && grants[gi].end_ps < last_abort;
        end
        if (aborts != 12 || older != 4) begin
          fail($sformatf("slot %0d ended %0d grants with an abort beat and completed %0d older ones, expected 12 and 4", n,
                         aborts, older));
          continue;
        end
        $display("slot %0d: last words on group %0d %0.2f, their beats %0.2f to %0.2f, %s %0.2f to %0.2f cycles %s, %0d %s", n,
                 late, real'(last_word - cut_ps) / real'(core_period_ps), real'(first_beat - cut_ps) / real'(core_period_ps),
                 real'(last_beat - cut_ps) / real'(core_period_ps), "abort beats", real'(first_abort - cut_ps) /
                 real'(core_period_ps), real'(last_abort - cut_ps) / real'(core_period_ps), "after the strobe", among,
                 "older beats among the abort beats");
      end
    endfunction

    // Later cycles of the errors run, on a fourth map, with grants that hold their subcarriers' queues.
    // A grant on five subcarriers has its bursts on four of them and nothing on the fifth, so it is
    // discarded at the next strobe with 47 words held on each of the four, and the next slot's grants
    // use the same subcarriers. A four-subcarrier grant of 57 words a subcarrier with no sync field on
    // one of them is discarded near the end of its slot in the same way. The slots after both discards
    // must meet the latency limit at the ports. Then a later grant of leaf 5 waits on subcarrier 1 for
    // the leaf's grant on subcarrier 0, whose burst ends with the slot, and four slots of 6 words, below
    // the least slot length, bring one-word single grants on subcarrier 1. The waiting grant and the
    // first three single grants hold the four descriptors of the queue when the fourth header passes.
    // Leaf 6 does the same on subcarriers 12 and 13, with single grants of other leaves on subcarrier
    // 13, so that the descriptors move up through every place of that FIFO and each single grant's
    // leaf must show in cl_tag. A cycle allocates 24 grants, so that the third cycle's full FIFO on
    // subcarrier 1 meets the grant in entry 17 of the grant table.
    localparam int HELD_SYNC_LIMIT = 60;
    int held_first = -1;
    int held_silent [$];
    int backlog_slots [$];
    int waiting_grants [$];
    int full_fifo_grants [$];

    function void build_held_queues(int m);
      int n;
      int gi;
      int lengths [10];
      lengths = '{60, 40, 62, 40, 150, 6, 6, 6, 6, 80};
      map_clear(m);
      map_add(m, 31, 16'h0C1C);
      map_close_slot(m);
      map_add(m, 4, 16'h000C);
      map_add(m, 8, 16'h0C10);
      map_close_slot(m);
      map_add(m, 20, 16'h0F00);
      map_close_slot(m);
      for (int s = 8; s < 12; s++)
        map_add(m, 13 + s, 1 << s);
      map_close_slot(m);
      map_add(m, 5, 16'h0001);
      map_add(m, 5, 16'h0002);
      map_add(m, 6, 16'h1000);
      map_add(m, 6, 16'h2000);
      map_close_slot(m);
      for (int ms = 5; ms < 10; ms++) begin
        map_add(m, 20 + ms, 16'h0002);
        map_add(m, 10 + ms, 16'h2000);
        if (ms == 9) begin
          map_add(m, 2, 16'h0004);
          map_add(m, 3, 16'h4000);
        end
        map_close_slot(m);
      end
      map_close(m);
      for (int c = 0; c < 4; c++)
        for (int ms = 0; ms < 10; ms++) begin
          n = add_slot(lengths[ms], m, ms, 1'b1);
          if (c == 0 && ms == 0)
            held_first = n;
          if (ms == 0)
            held_silent.push_back(n);
          if (ms == 1 || ms == 3)
            backlog_slots.push_back(n);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            for (int s = 0; s < 16; s++)
              burst_offset[s] = pick(0, 40);
            case (ms)
              0: begin
                grants[gi].W = 235;
                fault[11] = M_NO_SYNC;
                grants[gi].fates = F_DISCARD;
                expect_counter[C_SYNC]++;
              end
              1: grants[gi].W = (grants[gi].leaf == 4) ? 42 : 30;
              2: begin
                for (int s = 8; s < 12; s++)
                  burst_offset[s] = pick(0, 31);
                grants[gi].W = 228;
                fault[11] = M_NO_SYNC;
                grants[gi].fates = F_DISCARD;
                expect_counter[C_SYNC]++;
              end
              3: grants[gi].W = pick(20, 30);
              4: begin
                if (grants[gi].mask == 16'h0001 || grants[gi].mask == 16'h1000) begin
                  grants[gi].W = 140;
                  burst_offset[$clog2(grants[gi].mask)] = (lengths[ms] - 145) * 32 + pick(0, 31);
                end else begin
                  grants[gi].W = 96;
                  waiting_grants.push_back(gi);
                end
              end
              5, 6, 7: begin
                burst_offset[$clog2(grants[gi].mask)] = 0;
                grants[gi].W = 1;
              end

              // The interface leaves open whether this loss aborts the grant or discards it, but its
              // word cannot be queued, so it never sends a data beat.
              8: begin
                burst_offset[$clog2(grants[gi].mask)] = 0;
                grants[gi].W = 1;
                grants[gi].fates = F_LOSE | F_DISCARD;
                grants[gi].header_fault = M_FULL_FIFO;
                grants[gi].header_fault_sub = $clog2(grants[gi].mask);
                expect_counter[C_LOSS]++;
                full_fifo_grants.push_back(gi);
              end
              default: begin
                burst_offset[$clog2(grants[gi].mask)] = 36 * 32;
                grants[gi].W = pick(10, 20);
              end
            endcase
            emit_grant(gi);
          end
        end
    endfunction

    // subcarrier 11 carries no valid word in the first slot of each cycle
    function void silence_held_lanes();
      int index;
      foreach (held_silent[i])
        for (int rel = 0; rel < slots[held_silent[i]].length; rel++) begin
          index = slots[held_silent[i]].start + group_delay[2] + rel;
          lane_valid[index * 16 + 11] = 1'b0;
          lane_word[index * 16 + 11] = random32();
        end
    endfunction

    // latency of each slot after a discarded grant, against the limit at the ports
    function void check_backlog_latency();
      real latency;
      real worst;
      worst = 0.0;
      foreach (backlog_slots[i]) begin
        if (slots[backlog_slots[i]].done != slots[backlog_slots[i]].expect_done) begin
          fail($sformatf("slot %0d after a discarded grant ended %0d of its %0d grants", backlog_slots[i],
                         slots[backlog_slots[i]].done, slots[backlog_slots[i]].expect_done));
          continue;
        end
        latency = real'(slots[backlog_slots[i]].last_beat_ps - slot_launch_ps(backlog_slots[i])) /
                  real'(core_period_ps);
        $display("slot %0d after a discarded grant: last final beat %0.2f cycles after its last word", backlog_slots[i],
                 latency);
        if (latency > worst)
          worst = latency;
        if (latency > PORT_LATENCY_LIMIT)
          fail($sformatf("slot %0d after a discarded grant: %0.2f cycles at the ports, above %0.2f", backlog_slots[i],
                         latency, PORT_LATENCY_LIMIT));
      end
      $display("FIGURE discard_backlog_latency_cycles %0.2f", worst);
    endfunction

    // the waiting grant must still hold its descriptor when the header behind it is launched
    function void check_full_fifo();
      int gi;
      int held;
      int g;
      longint launch;
      foreach (full_fifo_grants[i]) begin
        gi = full_fifo_grants[i];
        held = waiting_grants[i];
        g = grants[gi].header_fault_sub / 4;
        launch = index_ps(g, int'(grants[gi].header_index[g]) - 1);
        $display("full descriptor FIFO: %s launched its header %0.2f cycles before the final beat of %s",
                 grant_name(gi), real'(grants[held].end_ps - launch) / real'(core_period_ps), grant_name(held));
        if (grants[held].end_ps <= launch)
          fail($sformatf("%s ended before the header of %s was launched", grant_name(held), grant_name(gi)));
      end
    endfunction

    task automatic control_held_queues();
      longint drain_start;
      silence_held_lanes();

      // The bursts of the first slot have passed their headers by word 30, and subcarrier 11 carries
      // none, so no burst is being acquired when the limit changes.
      wait_index(0, slots[held_first].start + 30);
      reg_write(REG_SYNC_LIMIT, 32'(HELD_SYNC_LIMIT));
      if ($time > index_ps(0, slots[held_first].start + 55))
        fail($sformatf("SYNC_LIMIT written after word 55 of slot %0d", held_first));

      // The eighth map's last bursts have ended by word 64 of its last slot, and every search of that
      // slot has timed out, so no burst is being acquired when the limit changes.
      wait_index(0, slots[set_aside_discard_first - 1].start + 66);
      reg_write(REG_SYNC_LIMIT, 32'(SET_ASIDE_DISCARD_SYNC_LIMIT));
      if ($time > index_ps(0, slots[set_aside_discard_first - 1].start + 78))
        fail($sformatf("SYNC_LIMIT written after word 78 of slot %0d", set_aside_discard_first - 1));
      wait_until(slot_end_ps(slots.size() - 1));
      drain_start = core_cycle;
      while (open_grants() != 0 && core_cycle - drain_start < DRAIN_LIMIT_CYCLES)
        repeat (50)
          @(posedge core_clk);
      check_backlog_latency();
      check_full_fifo();
      check_held_drop_cycles();
      check_set_aside_discard_cycles();
    endtask

    // Later cycles of the widths run, on the third map, with later grants of a leaf that wait for
    // the leaf's earlier grants (Interface, Grant map). A slot holds several grants of leaf 4, and the
    // next slots bring grants of other leaves on the subcarrier of a waiting grant. Input A has a
    // 128-word share on subcarrier 2 behind a share on subcarrier 1 of 64 words (first cycle) or one
    // word (second cycle), and input B a one-word share on subcarrier 2 behind two 128-word shares,
    // with six 24-word slots after it. Every grant must complete and no loss may count. The slots
    // after the shared slots must meet the latency limit at the ports, except the first and second
    // slots after input A: the 128-word share holds its row for about 68 cycles once its leaf lets it
    // send, taking the row back from a grant that passed it at that grant's next beat boundary, and
    // the grants of both slots on subcarrier 2 come within them, so they are held to the limit plus
    // the share's time on the row and the row's changes of grant (Interface, Latency). A last shared slot gives
    // leaf 5 a grant on every subcarrier, the first ending with the slot and fifteen 20-word shares
    // behind it, which leave one after another. The next slot brings single grants of other leaves
    // on subcarriers 1 to 15, whose bursts end two words apart, and must meet the limit. The slot
    // after it brings later grants of leaf 5 and two-subcarrier grants on subcarriers whose shares
    // still wait, so that each queue sets a grant aside, lets grants pass and takes a grant back in
    // exchange for a head that cannot start. Leaf 13's grant on subcarriers 1 and 11 has its first
    // beat on subcarrier 11 alone, and leaf 5's grant on subcarriers 14 and 15 has two words on each.
    // In the second cycle the header of that grant fails its CRC on subcarrier 15, so the grant is
    // discarded while it heads the queue of subcarrier 14, where leaf 5's share waits aside for it:
    // the discarded grant retires only after that share, which must take its place once it has
    // discarded its words (Interface, Header checks). After an empty slot, leaf 6 has a grant on
    // subcarrier 0 ending with its slot and shares on 2, 3 and 1 in that order, so the share on
    // subcarrier 1 waits longest. The next slot's grant on subcarriers 0 and 1 waits behind it on
    // subcarrier 1 and is exchanged for it there, so the queue that takes it back must restore the
    // second subcarrier's place in the grant.
    localparam real RELEASE_LATENCY_LIMIT = PORT_LATENCY_LIMIT + 68.0;
    int wait_slots [$];
    int release_slots [$];

    function void build_leaf_wait(int m);
      int n;
      int gi;
      int lengths [17];
      lengths = '{150, 40, 40, 150, 24, 24, 24, 24, 24, 24, 150, 40, 40, 200, 150, 40, 80};
      map_clear(m);
      map_add(m, 4, 16'h0001);
      map_add(m, 4, 16'h0002);
      map_add(m, 4, 16'h0004);
      map_close_slot(m);
      map_add(m, 9, 16'h0004);
      map_close_slot(m);
      map_add(m, 10, 16'h0004);
      map_close_slot(m);
      map_add(m, 4, 16'h0001);
      map_add(m, 4, 16'h0002);
      map_add(m, 4, 16'h0008);
      map_add(m, 4, 16'h0004);
      map_close_slot(m);
      for (int ms = 4; ms < 10; ms++) begin
        map_add(m, ms + 6, 16'h0004);
        map_close_slot(m);
      end
      for (int s = 0; s < 16; s++)
        map_add(m, 5, 1 << s);
      map_close_slot(m);
      for (int s = 1; s < 16; s++)
        map_add(m, 15 + s, 1 << s);
      map_close_slot(m);
      map_add(m, 5, 16'h0008);
      map_add(m, 5, 16'h0040);
      map_add(m, 5, 16'h0200);
      map_add(m, 5, 16'h1000);
      map_add(m, 5, 16'h2000);
      map_add(m, 13, 16'h0802);
      map_add(m, 5, 16'hC000);
      map_close_slot(m);
      map_add(m, 8, 16'h4000);
      map_close_slot(m);
      map_add(m, 6, 16'h0001);
      map_add(m, 6, 16'h0004);
      map_add(m, 6, 16'h0008);
      map_add(m, 6, 16'h0002);
      map_close_slot(m);
      map_add(m, 7, 16'h0003);
      map_close_slot(m);
      map_add(m, 0, 0);
      map_close_slot(m);
      map_close(m);
      for (int c = 0; c < 2; c++)
        for (int ms = 0; ms < 17; ms++) begin
          n = add_slot(lengths[ms], m, ms, 1'b1);
          if (ms == 1 || ms == 2)
            release_slots.push_back(n);
          else if ((ms > 2 && ms < 10 && ms != 3) || ms == 11)
            wait_slots.push_back(n);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            for (int s = 0; s < 16; s++)
              burst_offset[s] = pick(0, 31);
            case (ms)
              0, 3: begin
                case (grants[gi].mask)
                  16'h0001: begin
                    grants[gi].W = 140;
                    burst_offset[0] = (lengths[ms] - 145) * 32 + pick(0, 31);
                  end
                  16'h0002: grants[gi].W = (ms == 0 && c == 0) ? 64 : (ms == 0) ? 1 : 128;
                  16'h0004: grants[gi].W = (ms == 0) ? 128 : 1;
                  default: grants[gi].W = 128;
                endcase
              end
              1: grants[gi].W = 30;
              2: grants[gi].W = 20;
              10, 14: begin
                grants[gi].W = (grants[gi].mask == 16'h0001) ? 140 : 20;
                burst_offset[0] = (lengths[ms] - 145) * 32 + pick(0, 31);
              end
              11: begin
                grants[gi].W = pick(1, 4);
                burst_offset[$clog2(grants[gi].mask)] = 64 * $clog2(grants[gi].mask) + pick(0, 31);
              end
              12: begin
                grants[gi].W = (grants[gi].leaf == 5 && grants[gi].k == 1) ? pick(1, 4) : (grants[gi].leaf == 13) ? 17 : 4;
                if (c == 1 && grants[gi].mask == 16'hC000) begin
                  grants[gi].W = 24;
                  burst_offset[15] = 32 * 8;
                  fault[15] = M_BAD_CRC;
                  grants[gi].fates = F_DISCARD;
                  expect_counter[C_CRC]++;
                end
              end
              15: grants[gi].W = 4;
              // words stored behind the discarded grant on subcarrier 14, so that its queue reads
              // while that grant's finish releases the share set aside there
              13: begin
                grants[gi].W = 100;
                burst_offset[14] = 32 * 20 + pick(0, 31);
              end
              default: grants[gi].W = pick(1, 4);
            endcase
            emit_grant(gi);
          end
        end
    endfunction

    function real leaf_wait_slot_latency(int n, real limit);
      real latency;
      if (slots[n].done != slots[n].expect_done) begin
        fail($sformatf("slot %0d after a shared slot ended %0d of its %0d grants", n, slots[n].done,
                       slots[n].expect_done));
        return 0.0;
      end
      latency = real'(slots[n].last_beat_ps - slot_launch_ps(n)) / real'(core_period_ps);
      $display("slot %0d after a shared slot: last final beat %0.2f cycles after its last word", n, latency);
      if (latency > limit)
        fail($sformatf("slot %0d after a shared slot: %0.2f cycles at the ports, above %0.2f", n, latency, limit));
      return latency;
    endfunction

    // latency of each slot after the shared slots, against the limit at the ports
    function void check_leaf_wait_latency();
      real latency;
      real worst;
      real worst_release;
      worst = 0.0;
      worst_release = 0.0;
      foreach (wait_slots[i]) begin
        latency = leaf_wait_slot_latency(wait_slots[i], PORT_LATENCY_LIMIT);
        if (latency > worst)
          worst = latency;
      end
      foreach (release_slots[i]) begin
        latency = leaf_wait_slot_latency(release_slots[i],
                                         (test_name == "leaf_wait") ? PORT_LATENCY_LIMIT : RELEASE_LATENCY_LIMIT);
        if (latency > worst_release)
          worst_release = latency;
      end
      $display("FIGURE leaf_wait_latency_cycles %0.2f", worst);
      $display("FIGURE leaf_wait_release_latency_cycles %0.2f", worst_release);
    endfunction

    // Every slot of the first map of the widths run keeps the rules of the grant cycle, so each must
    // meet the latency limit at the ports (Interface, Latency). Its 16-subcarrier grants of up to
    // 2047 words at full rate keep both queues of every bank reading for the whole slot.
    function void check_widths_latency();
      real latency;
      real worst;
      int measured;
      int worst_at;
      worst = 0.0;
      measured = 0;
      worst_at = -1;
      foreach (slots[n]) begin
        if (!slots[n].process || slots[n].map != 0)
          continue;
        if (slots[n].done != slots[n].expect_done) begin
          fail($sformatf("slot %0d of the first map completed %0d of %0d grants", n, slots[n].done,
                         slots[n].expect_done));
          continue;
        end
        if (slots[n].expect_done == 0 || slot_launch_ps(n) == 0)
          continue;
        latency = real'(slots[n].last_beat_ps - slot_launch_ps(n)) / real'(core_period_ps);
        measured++;
        if (latency > worst) begin
          worst = latency;
          worst_at = n;
        end
        if (latency > PORT_LATENCY_LIMIT)
          fail($sformatf("slot %0d of the first map: %0.2f cycles at the ports, above %0.2f", n, latency,
                         PORT_LATENCY_LIMIT));
      end
      if (measured == 0)
        fail("no slot of the first map gave a latency figure");
      $display("slots of the first map: %0d, worst %0.2f cycles at the ports (slot %0d)", measured, worst, worst_at);
    endfunction

    task automatic control_widths();
      refill_spacing_plan();
      control_even_width_cycles();
      check_widths_latency();
      check_leaf_wait_latency();
      check_refill_cycles();
      check_refill_spacing();
      check_prefetch_wait_cycles();
      check_short_share_cycles();
      check_set_aside_cycles();
      check_pace_cycles();
    endtask

    // Cycles of the widths run on a fifth map, in which a grant's beats wait behind older grants'
    // beats while its next words go to the bank, and its rows are filled from the bank once a beat
    // has left (Interface, Latency). Slot A of bank b holds fourteen single grants of 48 words
    // (leaves 0 to 13 on the other subcarriers in order) and, last in the map, leaf 20 with 80 words
    // on the two subcarriers of bank b. Slot C is slot A of bank 6 with singles of 592 words and leaf
    // 20 with 1152. Slot B holds twelve single grants of 48 words, then leaf 0 on subcarriers 2 and 6
    // and leaf 8 on subcarriers 7 and 12, with 96 words each: leaf 0 shares the read port of bank 1
    // with leaf 13 on subcarrier 3 and that of bank 3 with leaf 8, and leaf 8 shares bank 6 with a
    // single grant. Every burst of a slot ends in the same word. A grant cycle holds slot A of each
    // bank, C and B twice; all four groups are on one phase, and each cycle moves it by an eighth of
    // a core period against core_clk.
    localparam int REFILL_STEPS = 8;
    localparam int REFILL_CYCLE_SLOTS = 11;
    localparam int REFILL_SHORT = 0;
    localparam int REFILL_SHARED = 1;
    localparam int REFILL_LONG = 2;
    int refill_map = -1;
    int refill_first_slot = -1;

    function int refill_kind(int map_slot);
      if (map_slot < 8)
        return REFILL_SHORT;
      return (map_slot == 8) ? REFILL_LONG : REFILL_SHARED;
    endfunction

    function void refill_map_slot(int m, int map_slot);
      int single_subs [12];
      int bank;
      int leaf;
      if (refill_kind(map_slot) == REFILL_SHARED) begin
        single_subs = '{0, 1, 4, 5, 8, 9, 10, 11, 13, 14, 15, 3};
        for (int i = 0; i < 12; i++)
          map_add(m, (i < 7) ? i + 1 : i + 2, 1 << single_subs[i]);
        map_add(m, 0, 16'h0044);
        map_add(m, 8, 16'h1080);
      end else begin
        bank = (map_slot < 8) ? map_slot : 6;
        leaf = 0;
        for (int s = 0; s < 16; s++)
          if (s / 2 != bank) begin
            map_add(m, leaf, 1 << s);
            leaf++;
          end
        map_add(m, 20, 3 << (2 * bank));
      end
      map_close_slot(m);
    endfunction

    // The map before m has a cycle of four slots, out of which the walk may wrap as soon as its
    // first slot has opened. Two more cycles of it with short grants follow its first, map m is
    // written into the shadow meanwhile, and the swap is requested in the first of them.
    function void build_refill_cycles(int m);
      int n;
      int gi;
      int j;
      int kind;
      int end_word;
      int bit_offset;
      int length;
      int share;
      refill_map = m;
      later_map_request_slot[m] = slots.size() + map_slots[m - 1] - 1;
      for (int c = 0; c < 2; c++)
        for (int ms = 0; ms < map_slots[m - 1]; ms++) begin
          n = add_slot(80, m - 1, ms, 1'b1);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            grants[gi].W = grants[gi].k * pick(1, 8);
            for (int s = 0; s < 16; s++)
              burst_offset[s] = pick(0, 320);
            emit_grant(gi);
          end
        end
      map_clear(m);
      for (int ms = 0; ms < REFILL_CYCLE_SLOTS; ms++)
        refill_map_slot(m, ms);
      map_close(m);
      for (int step = 0; step < REFILL_STEPS; step++)
        for (int ms = 0; ms < REFILL_CYCLE_SLOTS; ms++) begin
          kind = refill_kind(ms);
          end_word = (kind == REFILL_LONG) ? 596 : 52;
          length = (kind == REFILL_LONG) ? 600 : (ms == REFILL_CYCLE_SLOTS - 1) ? pick(56, 60) : pick(53, 60);
          n = add_slot(length, m, ms, 1'b1);
          if (ms == 0) begin
            if (step == 0)
              refill_first_slot = n;
            phase_step_slot[phase_steps_used + step] = n;
            phase_target_ps[phase_steps_used + step] = longint'(step) * core_period_ps / REFILL_STEPS;
            phase_together[phase_steps_used + step] = 1'b1;
          end
          slots[n].phase_step = phase_steps_used + step;
          bit_offset = pick(1, 31);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            case (kind)
              REFILL_SHARED: grants[gi].W = grants[gi].k * 48;
              REFILL_LONG: grants[gi].W = (grants[gi].k == 1) ? 592 : 1152;
              default: grants[gi].W = (grants[gi].k == 1) ? 48 : 80;
            endcase
            j = 0;
            for (int s = 0; s < 16; s++)
              if (grants[gi].mask[s]) begin
                share = share_of(j, grants[gi].k, grants[gi].W);
                burst_offset[s] = 32 * (end_word - 3 - share) + bit_offset;
                j++;
              end
            emit_grant(gi);
          end
        end
      phase_steps_used += REFILL_STEPS;
    endfunction

    // Every slot of the fifth map keeps the rules of the grant cycle, so each must complete every
    // grant and meet the latency limit at the ports. The widths run has no loss, so no abort beat
    // may leave, and LOSS_ERRORS is compared with zero at the end of the run.
    function void check_refill_cycles();
      real latency;
      real worst [3];
      int worst_slot [3];
      real step_latency [REFILL_STEPS][3];
      int kind;
      int step;
      string names [3];
      if (refill_map < 0)
        return;
      names = '{"A, fourteen singles and a grant on one bank", "B, twelve singles and two grants on two subcarriers",
                "C, long singles and a long grant on bank 6"};
      worst = '{0.0, 0.0, 0.0};
      worst_slot = '{-1, -1, -1};
      step_latency = '{default: '{default: 0.0}};
      foreach (slots[n]) begin
        if (!slots[n].process || slots[n].map != refill_map || n < refill_first_slot)
          continue;
        kind = refill_kind(slots[n].map_slot);
        step = slots[n].phase_step - slots[refill_first_slot].phase_step;
        if (slots[n].done != slots[n].expect_done) begin
          fail($sformatf("slot %0d (%s): %0d of %0d grants completed", n, names[kind], slots[n].done,
                         slots[n].expect_done));
          continue;
        end
        latency = real'(slots[n].last_beat_ps - slot_launch_ps(n)) / real'(core_period_ps);
        if (latency > step_latency[step][kind])
          step_latency[step][kind] = latency;
        if (latency > worst[kind]) begin
          worst[kind] = latency;
          worst_slot[kind] = n;
        end
        if (latency > PORT_LATENCY_LIMIT)
          fail($sformatf("slot %0d (%s) %0.2f cycles at the ports, above %0.2f", n, names[kind], latency,
                         PORT_LATENCY_LIMIT));
      end
      for (int p = 0; p < REFILL_STEPS; p++)
        $display("refill step %0d (groups together, fclk %0d ps later): slots A %0.2f, B %0.2f, C %0.2f cycles", p,
                 longint'(p) * core_period_ps / REFILL_STEPS, step_latency[p][REFILL_SHORT],
                 step_latency[p][REFILL_SHARED], step_latency[p][REFILL_LONG]);
      for (int k = 0; k < 3; k++)
        $display("slots of %s: worst %0.2f cycles at the ports (slot %0d)", names[k], worst[k], worst_slot[k]);
      if (abort_beats != 0)
        fail($sformatf("%0d abort beats in the widths run", abort_beats));
    endfunction

    // Leaf 20's grant in slot A of a bank waits behind the single grants' runs of beats. Its queues
    // hold two or three words of the next beat ready and pass them in the cycle in which the earlier
    // beat leaves, so a grant on both subcarriers of one bank can send its next beat 6 cycles after
    // the earlier one (Interface, Order). A word reaches its lane buffer, or its queue when it cannot
    // be written, at most 4.1 cycles after the fclk edge that launches it, so a beat whose words were
    // all launched that long before the previous beat left had them stored behind the rows, and must
    // leave at most 6 cycles after that beat.
    localparam real REFILL_STORED_CYCLES = 4.1;
    localparam int REFILL_SPACING_LIMIT = 6;
    int refill_spacing_first [int];
    longint refill_words_ps [$];
    longint refill_left_ps [$];

    // launch of the last lane word that ends a word of each beat
    function void refill_spacing_plan();
      int gi;
      int n;
      int g;
      int spare;
      int fields;
      int w;
      int beat;
      int v;
      longint launch;
      if (refill_map < 0)
        return;
      foreach (grants[i])
        if (grants[i].leaf == 20 && slots[grants[i].slot].map == refill_map && grants[i].slot >= refill_first_slot &&
            refill_kind(slots[grants[i].slot].map_slot) == REFILL_SHORT) begin
          refill_spacing_first[i] = refill_words_ps.size();
          for (int b = 0; b < beat_count(grants[i].W); b++) begin
            refill_words_ps.push_back(0);
            refill_left_ps.push_back(0);
          end
        end
      foreach (bursts[bi]) begin
        gi = bursts[bi].grant;
        if (gi < 0 || !refill_spacing_first.exists(gi))
          continue;
        n = bursts[bi].slot;
        g = bursts[bi].sub / 4;
        spare = 16 - first_lanes(grants[gi].W);
        fields = 3 + share_of(bursts[bi].first, bursts[bi].step, bursts[bi].length);
        for (int f = 3; f < fields; f++) begin
          w = bursts[bi].first + bursts[bi].step * (f - 3);
          beat = (w + spare) / 16;
          v = (bursts[bi].offset + 32 * (f + 1) - 1) / 32;
          launch = index_ps(g, slots[n].start + group_delay[g] + v);
          if (launch > refill_words_ps[refill_spacing_first[gi] + beat])
            refill_words_ps[refill_spacing_first[gi] + beat] = launch;
        end
      end
    endfunction

    function void refill_beat_left(int gi);
      if (refill_spacing_first.exists(gi) && grants[gi].beats > 0)
        refill_left_ps[refill_spacing_first[gi] + grants[gi].beats - 1] = last_posedge_ps;
    endfunction

    function void check_refill_spacing();
      int first;
      int bank;
      int step;
      int spacing;
      real stored;
      int worst [8];
      int checked [8];
      int late [8];
      if (refill_map < 0)
        return;
      worst = '{default: 0};
      checked = '{default: 0};
      late = '{default: 0};
      foreach (refill_spacing_first[gi]) begin
        first = refill_spacing_first[gi];
        bank = slots[grants[gi].slot].map_slot;
        step = slots[grants[gi].slot].phase_step - slots[refill_first_slot].phase_step;
        for (int b = 1; b < beat_count(grants[gi].W); b++) begin
          if (refill_left_ps[first + b - 1] == 0 || refill_left_ps[first + b] == 0)
            continue;
          stored = real'(refill_left_ps[first + b - 1] - refill_words_ps[first + b]) / real'(core_period_ps);
          if (stored < REFILL_STORED_CYCLES)
            continue;
          spacing = int'((refill_left_ps[first + b] - refill_left_ps[first + b - 1] + core_period_ps / 2) /
                         core_period_ps);
          checked[bank]++;
          if (spacing > worst[bank])
            worst[bank] = spacing;
          if ($test$plusargs("trace"))
            $display("trace: %s beat %0d left %0d cycles after beat %0d, which left %0.2f cycles after %s",
                     grant_name(gi), b, spacing, b - 1, stored, "the launch of the later beat's words");
          if (spacing > REFILL_SPACING_LIMIT) begin
            late[bank]++;
            fail($sformatf("%s (slot A of bank %0d, step %0d) sent beat %0d %0d cycles after beat %0d, %s %0.2f %s",
                           grant_name(gi), bank, step, b, spacing, b - 1, "which left", stored,
                           "cycles after the launch of the later beat's words"));
          end
        end
      end
      for (int b = 0; b < 8; b++) begin
        $display("slots A of bank %0d: leaf 20 sent %0d beats %s, at most %0d cycles after it, %0d above %0d", b,
                 checked[b], "after a beat that left with their words stored", worst[b], late[b], REFILL_SPACING_LIMIT);
        if (checked[b] == 0)
          fail($sformatf("slots A of bank %0d: no beat of leaf 20 came after a beat that left with its words stored",
                         b));
      end
    endfunction

    // Cycles of the widths run on a sixth map, in which a single grant that waits for its leaf
    // heads its queue with one prefetch word and bank entries behind it (Interface, Grant map). In
    // slot 0, leaf 4 has a grant on subcarrier 0 that ends with the slot and a later one on
    // subcarriers 2 and 6, whose words on subcarrier 2 wait in the bank, so that its last word there
    // can share a bank entry with the first word of the next grant. In slot 1, leaf 5 has a grant on
    // subcarrier 4 that ends with the slot and later ones of 100 words on subcarriers 5, 3 and 2 in
    // that order, from the strobe. The one on subcarrier 2 takes that shared entry's second word into
    // its prefetch register when the grant ahead of it takes its last word, and waits until the one
    // on subcarrier 3, which shares its bank, has sent. Both must be set aside once their bursts have
    // ended, so that slot 2's grants of leaves 7 and 8 on subcarriers 2 and 3 pass them, and slot 2
    // must meet the latency limit at the ports (Interface, Latency). Slot 3's grant of leaf 9 on
    // subcarrier 3 comes while leaf 5's share there is sent, so it is held to the limit plus half
    // that share in cycles and the row's changes of grant. A waiting grant that keeps reading is never
    // set aside, so slot 2 waits for its 100 words, and as the grant with more words stored it takes
    // the read port in every other cycle while leaf 5's share on subcarrier 3 drains, which slot 3
    // then waits for. Subcarrier 2's share of leaf 4 is 41 words in the first cycle and 42 in the
    // second, so that one of the two cycles puts leaf 5's first word in the shared entry.
    localparam int PREFETCH_WAIT_CYCLES = 2;
    localparam int PREFETCH_WAIT_SLOTS = 5;
    localparam real PREFETCH_RELEASE_LIMIT = PORT_LATENCY_LIMIT + 54.0;
    int prefetch_wait_slots [$];
    int prefetch_release_slots [$];

    function void build_prefetch_wait_cycles(int m);
      int n;
      int gi;
      int lengths [PREFETCH_WAIT_SLOTS];
      lengths = '{150, 150, 48, 30, 130};
      later_map_request_slot[m] = slots.size() - map_slots[slots[slots.size() - 1].map];
      map_clear(m);
      map_add(m, 4, 16'h0001);
      map_add(m, 4, 16'h0044);
      map_close_slot(m);
      map_add(m, 5, 16'h0010);
      map_add(m, 5, 16'h0020);
      map_add(m, 5, 16'h0008);
      map_add(m, 5, 16'h0004);
      map_close_slot(m);
      map_add(m, 7, 16'h0004);
      map_add(m, 8, 16'h0008);
      map_close_slot(m);
      map_add(m, 9, 16'h0008);
      map_close_slot(m);
      map_add(m, 0, 0);
      map_close_slot(m);
      map_close(m);
      for (int c = 0; c < PREFETCH_WAIT_CYCLES; c++)
        for (int ms = 0; ms < PREFETCH_WAIT_SLOTS; ms++) begin
          n = add_slot(lengths[ms], m, ms, 1'b1);
          if (ms == 2)
            prefetch_wait_slots.push_back(n);
          else if (ms == 3)
            prefetch_release_slots.push_back(n);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            for (int s = 0; s < 16; s++)
              burst_offset[s] = pick(0, 31);
            case (ms)
              0, 1: begin
                case (grants[gi].mask)
                  16'h0001, 16'h0010: begin
                    grants[gi].W = 140;
                    burst_offset[$clog2(grants[gi].mask)] = (lengths[ms] - 145) * 32 + pick(0, 31);
                  end
                  16'h0044: grants[gi].W = 81 + 2 * c;
                  default: grants[gi].W = 100;
                endcase
              end
              2: grants[gi].W = 24;
              default: grants[gi].W = 2;
            endcase
            emit_grant(gi);
          end
        end
    endfunction

    // slots 2 and 3 of each cycle of the sixth map, against their limits at the ports
    function void check_prefetch_wait_cycles();
      real latency;
      real worst;
      real worst_release;
      if (prefetch_wait_slots.size() == 0)
        return;
      worst = 0.0;
      worst_release = 0.0;
      foreach (prefetch_wait_slots[i]) begin
        latency = leaf_wait_slot_latency(prefetch_wait_slots[i], PORT_LATENCY_LIMIT);
        if (latency > worst)
          worst = latency;
      end
      foreach (prefetch_release_slots[i]) begin
        latency = leaf_wait_slot_latency(prefetch_release_slots[i], PREFETCH_RELEASE_LIMIT);
        if (latency > worst_release)
          worst_release = latency;
      end
      $display("FIGURE prefetch_wait_latency_cycles %0.2f", worst);
      $display("FIGURE prefetch_wait_release_latency_cycles %0.2f", worst_release);
    endfunction

    // Cycles of the widths run on a seventh map, in which a two-word share is set aside with both its
    // words in the prefetch register and no bank entry (Interface, Slots and the grant cycle). Slot A
    // gives leaf 1 a grant on subcarrier 0 ending with the slot, shares of 128, 128 and 40 words on
    // subcarriers 1 to 3 from the strobe, and the two-word share on subcarrier 4, which waits until
    // the other shares have been sent. Slot B gives leaf 2 a grant on subcarrier 6 ending with the
    // slot and a later grant of 96 or 98 words on subcarrier 4 from the strobe, which passes the share
    // and keeps its words in the bank until its earlier grant has ended. Slot C brings leaf 3 on
    // subcarrier 4 (W of 56, from 0 to 3 words after the strobe), whose words are written to the bank
    // behind leaf 2's grant. The two-word share takes that grant's place when it retires, once about
    // 128 words have passed through the bank half of subcarrier 4 since the share was set aside, and
    // is sent within a few cycles while leaf 3's words are still written. A bank head restored from
    // the share's park makes the half read full in those cycles, and leaf 3's grant then loses words.
    localparam int SHORT_SHARE_CYCLES = 16;
    int short_share_map = -1;
    int short_share_first_slot = -1;
    int short_share_words [$];

    function void build_short_share_cycles(int m);
      int n;
      int gi;
      int lengths [4];
      int wait_words;
      short_share_map = m;
      later_map_request_slot[m] = slots.size() - map_slots[m - 1];
      map_clear(m);
      map_add(m, 1, 16'h0001);
      map_add(m, 1, 16'h0002);
      map_add(m, 1, 16'h0004);
      map_add(m, 1, 16'h0008);
      map_add(m, 1, 16'h0010);
      map_close_slot(m);
      map_add(m, 2, 16'h0040);
      map_add(m, 2, 16'h0010);
      map_close_slot(m);
      map_add(m, 3, 16'h0010);
      map_close_slot(m);
      map_add(m, 0, 0);
      map_close_slot(m);
      map_close(m);
      for (int c = 0; c < SHORT_SHARE_CYCLES; c++) begin
        wait_words = (c % 8 < 4) ? 96 : 98;
        lengths = '{150, wait_words + 6, 66, 80};
        for (int ms = 0; ms < 4; ms++) begin
          n = add_slot(lengths[ms], m, ms, 1'b1);
          if (c == 0 && ms == 0)
            short_share_first_slot = n;
          if (ms == 2)
            short_share_words.push_back(wait_words + 2);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            for (int s = 0; s < 16; s++)
              burst_offset[s] = pick(0, 31);
            case (grants[gi].mask)
              16'h0001: begin
                grants[gi].W = 140;
                burst_offset[0] = (lengths[ms] - 145) * 32 + pick(0, 31);
              end
              16'h0002, 16'h0004: grants[gi].W = 128;
              16'h0008: grants[gi].W = 40;
              16'h0040: grants[gi].W = wait_words + 1;
              default: grants[gi].W = (ms == 0) ? 2 : (ms == 1) ? wait_words : 56;
            endcase
            if (ms == 2)
              burst_offset[4] = 32 * (c % 4) + pick(0, 31);
            emit_grant(gi);
          end
        end
      end
    endfunction

    // Every grant of the seventh map must complete. Leaf 3's slot follows a later grant of leaf 2 and
    // the two-word share on its subcarrier, so it is held to the limit at the ports plus half of
    // their words in cycles (Interface, Slots and the grant cycle).
    function void check_short_share_cycles();
      real latency;
      real limit;
      real worst;
      int cycle;
      if (short_share_map < 0)
        return;
      worst = 0.0;
      foreach (slots[n]) begin
        if (!slots[n].process || slots[n].map != short_share_map || n < short_share_first_slot)
          continue;
        if (slots[n].done != slots[n].expect_done) begin
          fail($sformatf("slot %0d of the seventh map: %0d of %0d grants completed", n, slots[n].done,
                         slots[n].expect_done));
          continue;
        end
        if (slots[n].map_slot != 2)
          continue;
        cycle = (n - short_share_first_slot) / 4;
        limit = PORT_LATENCY_LIMIT + real'(short_share_words[cycle]) / 2.0;
        latency = real'(slots[n].last_beat_ps - slot_launch_ps(n)) / real'(core_period_ps);
        if (latency > worst)
          worst = latency;
        if (latency > limit)
          fail($sformatf("slot %0d after a two-word share: %0.2f cycles at the ports, above %0.2f", n, latency,
                         limit));
      end
      $display("slots after a two-word share: worst %0.2f cycles at the ports", worst);
    endfunction

    // Cycles of the widths run on an eighth map, in which a single grant that waits for its leaf is set
    // aside as soon as it heads its queue, which empties the descriptor FIFO, while the header of the
    // next slot's single grant on that subcarrier passes (the specification, Set-aside grant). Slot A
    // gives leaf 1 a grant on subcarrier 0 ending in word 78 and a later grant on subcarriers 4 and 8
    // (W of 128, from the strobe), which waits for it and then sends its words from the banks. Slot B
    // brings leaf 2 on subcarrier 8 (W of 12) and, later in the map, on subcarrier 4 (W of 12, 1, 2 or
    // 20), both behind leaf 1's grant. When that grant retires, leaf 2's grant on subcarrier 4 heads
    // the queue, waits for the one on subcarrier 8 and is set aside at once. Slot C brings leaf 3 on
    // subcarrier 4 (W of 17, 7, 1, 2, 16, 30, 41 or 9), with its header ending in word 4 of the slot,
    // and slot D is empty. The four groups are on one phase, which each cycle moves by a sixteenth of
    // a core period against core_clk, and every sixteen cycles the header moves one word later, so
    // that in some cycles leaf 3's header passes and its first word arrives in the cycle after the
    // set-aside. A queue that takes its head as still present in that cycle writes the word at the
    // lane of the set-aside's reload, and leaf 3's grant sends wrong words.
    localparam int SET_ASIDE_STEPS = 16;
    localparam int SET_ASIDE_HEADER_WORDS = 4;
    localparam int SET_ASIDE_FIRST_WORD = 4;
    localparam int SET_ASIDE_CYCLES = SET_ASIDE_STEPS * SET_ASIDE_HEADER_WORDS;
    int set_aside_map = -1;
    int set_aside_first_slot = -1;

    function void build_set_aside_cycles(int m);
      int n;
      int gi;
      int header_word;
      int third_W;
      int waiting_W [4];
      int passing_W [8];
      waiting_W = '{12, 1, 2, 20};
      passing_W = '{17, 7, 1, 2, 16, 30, 41, 9};
      set_aside_map = m;
      later_map_request_slot[m] = slots.size() - 5;
      map_clear(m);
      map_add(m, 1, 16'h0001);
      map_add(m, 1, 16'h0110);
      map_close_slot(m);
      map_add(m, 2, 16'h0100);
      map_add(m, 2, 16'h0010);
      map_close_slot(m);
      map_add(m, 3, 16'h0010);
      map_close_slot(m);
      map_add(m, 0, 0);
      map_close_slot(m);
      map_close(m);
      for (int c = 0; c < SET_ASIDE_CYCLES; c++) begin
        header_word = SET_ASIDE_FIRST_WORD + c / SET_ASIDE_STEPS;
        third_W = passing_W[c % 8];
        for (int ms = 0; ms < 4; ms++) begin
          case (ms)
            0: n = add_slot(80, m, ms, 1'b1);
            1: n = add_slot(24, m, ms, 1'b1);
            2: n = add_slot(header_word + third_W + 4, m, ms, 1'b1);
            default: n = add_slot(60, m, ms, 1'b1);
          endcase
          if (ms == 0) begin
            if (c == 0)
              set_aside_first_slot = n;
            phase_step_slot[phase_steps_used + c] = n;
            phase_target_ps[phase_steps_used + c] = longint'(c % SET_ASIDE_STEPS) * core_period_ps / SET_ASIDE_STEPS;
            phase_together[phase_steps_used + c] = 1'b1;
          end
          slots[n].phase_step = phase_steps_used + c;
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            for (int s = 0; s < 16; s++)
              burst_offset[s] = pick(0, 31);
            case (grants[gi].mask)
              16'h0001: begin
                grants[gi].W = 70;
                burst_offset[0] = 32 * (78 - 73) + 1 + pick(0, 31);
              end
              16'h0110: grants[gi].W = 128;
              16'h0100: grants[gi].W = 12;
              default: begin
                if (ms == 1)
                  grants[gi].W = waiting_W[c % 4];
                else begin
                  grants[gi].W = third_W;
                  burst_offset[4] = 32 * (header_word - 3) + 1 + pick(0, 31);
                end
              end
            endcase
            emit_grant(gi);
          end
        end
      end
      phase_steps_used += SET_ASIDE_CYCLES;
    endfunction

    // Every grant of the eighth map must complete. The log gives when leaf 3's header was launched at
    // the pins against the final beat of leaf 1's grant on subcarrier 4, over all cycles, and the range
    // of slot C's latency at the ports: leaf 3's grant passes the set-aside grant, or waits behind it
    // when its header came while leaf 1's grant still held the queue.
    function void check_set_aside_cycles();
      real offset;
      real latency;
      real earliest;
      real latest;
      real fastest;
      real slowest;
      int ahead;
      int n;
      if (set_aside_map < 0)
        return;
      earliest = 1.0e9;
      latest = -1.0e9;
      fastest = 1.0e9;
      slowest = 0.0;
      ahead = -1;
      foreach (slots[i]) begin
        if (!slots[i].process || slots[i].map != set_aside_map || i < set_aside_first_slot)
          continue;
        if (slots[i].done != slots[i].expect_done)
          fail($sformatf("slot %0d of the eighth map: %0d of %0d grants completed", i, slots[i].done,
                         slots[i].expect_done));
      end
      foreach (grants[gi]) begin
        n = grants[gi].slot;
        if (!slots[n].process || slots[n].map != set_aside_map || n < set_aside_first_slot)
          continue;
        if (grants[gi].mask == 16'h0110)
          ahead = gi;
        if (slots[n].map_slot != 2 || ahead < 0 || grants[ahead].end_ps == 0 || slots[n].done != slots[n].expect_done)
          continue;
        offset = real'(header_done_ps(gi) - grants[ahead].end_ps) / real'(core_period_ps);
        latency = real'(slots[n].last_beat_ps - slot_launch_ps(n)) / real'(core_period_ps);
        if (offset < earliest)
          earliest = offset;
        if (offset > latest)
          latest = offset;
        if (latency < fastest)
          fastest = latency;
        if (latency > slowest)
          slowest = latency;
      end
      $display("set-aside cycles: leaf 3's header launched %0.2f to %0.2f cycles after %s", earliest, latest,
               "leaf 1's final beat on subcarrier 4");
      $display("set-aside cycles: slot C %0.2f to %0.2f cycles at the ports", fastest, slowest);
    endfunction

    // Cycles of the widths run on a ninth map, in which a younger grant's rows refill behind its
    // own unsent beat while the beats of older single-subcarrier grants complete together in every
    // 16 words (Interface, Order). Slot A holds fourteen single grants of 592 words (leaves 0 to 13
    // on subcarriers 0 to 11, 14 and 15) and then leaf 20 with 1152 words on subcarriers 12 and 13,
    // which share the read port of bank 6. In odd cycles leaf 20's burst on subcarrier 12 (cycles
    // 1, 5 and so on) or 13 (cycles 3, 7 and so on) ends one lane word before the others. Slot B
    // holds twelve single grants of 48 words (leaves 0 to 11 on subcarriers 0 to 11) and then leaf
    // 20 with 192 words on subcarriers 12 to 15, whose rows take one word a cycle, and slot C eight
    // single grants of 96 words (leaves 0 to 7 on subcarriers 0 to 7) and then leaf 20 with 768
    // words on subcarriers 8 to 15. The other bursts of a slot end in the same lane word, and each
    // slot runs on empty for 60 words or more, so that a late slot leaves the next one a clean
    // start. All four groups are on one phase, which each cycle moves by a thirty-second of a core
    // period against core_clk.
    localparam int PACE_STEPS = 32;
    localparam int PACE_CYCLE_SLOTS = 3;
    localparam int PACE_KINDS = 4;
    localparam int PACE_TAIL_WORDS = 60;
    int pace_map = -1;
    int pace_first_slot = -1;

    function void pace_map_slot(int m, int map_slot);
      int singles;
      int wide_mask;
      int leaf;
      case (map_slot)
        1: begin
          singles = 12;
          wide_mask = 16'hF000;
        end
        2: begin
          singles = 8;
          wide_mask = 16'hFF00;
        end
        default: begin
          singles = 14;
          wide_mask = 16'h3000;
        end
      endcase
      leaf = 0;
      for (int s = 0; s < 16 && leaf < singles; s++)
        if (!wide_mask[s]) begin
          map_add(m, leaf, 1 << s);
          leaf++;
        end
      map_add(m, 20, wide_mask);
      map_close_slot(m);
    endfunction

    // kind of a slot of the eighth map: slot A plain or with its skew, slot B, slot C
    function int pace_kind(int n);
      if (slots[n].map_slot != 0)
        return slots[n].map_slot + 1;
      return (slots[n].phase_step - slots[pace_first_slot].phase_step) % 2;
    endfunction

    // The seventh map has a cycle of four slots, so the swap is requested in the last slot of its
    // cycle before the last.
    function void build_pace_cycles(int m);
      int single_words [PACE_CYCLE_SLOTS];
      int wide_words [PACE_CYCLE_SLOTS];
      int end_words [PACE_CYCLE_SLOTS];
      int n;
      int gi;
      int j;
      int bit_offset;
      int share;
      int early_sub;
      single_words = '{592, 48, 96};
      wide_words = '{1152, 192, 768};
      end_words = '{596, 52, 100};
      pace_map = m;
      later_map_request_slot[m] = slots.size() - 5;
      map_clear(m);
      for (int ms = 0; ms < PACE_CYCLE_SLOTS; ms++)
        pace_map_slot(m, ms);
      map_close(m);
      for (int step = 0; step < PACE_STEPS; step++)
        for (int ms = 0; ms < PACE_CYCLE_SLOTS; ms++) begin
          n = add_slot(end_words[ms] + PACE_TAIL_WORDS + pick(0, 3), m, ms, 1'b1);
          if (ms == 0) begin
            if (step == 0)
              pace_first_slot = n;
            phase_step_slot[phase_steps_used + step] = n;
            phase_target_ps[phase_steps_used + step] = longint'(step) * core_period_ps / PACE_STEPS;
            phase_together[phase_steps_used + step] = 1'b1;
          end
          slots[n].phase_step = phase_steps_used + step;
          bit_offset = pick(1, 31);
          early_sub = (ms == 0 && step % 2 == 1) ? 12 + step / 2 % 2 : -1;
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            grants[gi].W = (grants[gi].k == 1) ? single_words[ms] : wide_words[ms];
            j = 0;
            for (int s = 0; s < 16; s++)
              if (grants[gi].mask[s]) begin
                share = share_of(j, grants[gi].k, grants[gi].W);
                burst_offset[s] = 32 * (end_words[ms] - 3 - share) + bit_offset;
                if (s == early_sub)
                  burst_offset[s] -= 32;
                j++;
              end
            emit_grant(gi);
          end
        end
      phase_steps_used += PACE_STEPS;
    endfunction

    // Every slot of the eighth map keeps the rules of the grant cycle, so each must complete every
    // grant and meet the latency limit at the ports.
    function void check_pace_cycles();
      real latency;
      real worst [PACE_KINDS];
      int worst_slot [PACE_KINDS];
      int late [PACE_KINDS];
      int measured [PACE_KINDS];
      real step_latency [PACE_STEPS][PACE_CYCLE_SLOTS];
      int kind;
      int step;
      string names [PACE_KINDS];
      if (pace_map < 0)
        return;
      names = '{"A, long singles and a grant on bank 6", "A with a skew of one word on bank 6",
                "B, twelve singles and a grant on four subcarriers",
                "C, eight singles and a grant on eight subcarriers"};
      worst = '{default: 0.0};
      worst_slot = '{default: -1};
      late = '{default: 0};
      measured = '{default: 0};
      step_latency = '{default: '{default: 0.0}};
      foreach (slots[n]) begin
        if (!slots[n].process || slots[n].map != pace_map || n < pace_first_slot)
          continue;
        kind = pace_kind(n);
        step = slots[n].phase_step - slots[pace_first_slot].phase_step;
        if (slots[n].done != slots[n].expect_done) begin
          fail($sformatf("slot %0d (%s): %0d of %0d grants completed", n, names[kind], slots[n].done,
                         slots[n].expect_done));
          continue;
        end
        latency = real'(slots[n].last_beat_ps - slot_launch_ps(n)) / real'(core_period_ps);
        step_latency[step][slots[n].map_slot] = latency;
        measured[kind]++;
        if (latency > worst[kind]) begin
          worst[kind] = latency;
          worst_slot[kind] = n;
        end
        if (latency > PORT_LATENCY_LIMIT) begin
          late[kind]++;
          fail($sformatf("slot %0d (%s) %0.2f cycles at the ports, above %0.2f", n, names[kind], latency,
                         PORT_LATENCY_LIMIT));
        end
      end
      for (int p = 0; p < PACE_STEPS; p++)
        $display("read pace step %0d (groups together, fclk %0d ps later): %0s %0.2f, B %0.2f, C %0.2f cycles",
                 p, longint'(p) * core_period_ps / PACE_STEPS, (p % 2 == 0) ? "slots A" : "slots A skewed",
                 step_latency[p][0], step_latency[p][1], step_latency[p][2]);
      for (int k = 0; k < PACE_KINDS; k++)
        $display("read pace slots %s: worst %0.2f cycles at the ports (slot %0d), %0d of %0d above %0.2f",
                 names[k], worst[k], worst_slot[k], late[k], measured[k], PORT_LATENCY_LIMIT);
    endfunction

    // Cycles of the errors run on a sixth map, in which a grant that held the third place of the full
    // descriptor FIFO of subcarrier 12 is discarded, so that the queue drops the stored words of a
    // head whose count moved with its descriptor from that place (Interface, Header checks).
    // Slot A gives leaf 7 a grant on subcarrier 11 ending with the slot and a grant on subcarriers
    // 12 and 14 (W of 128, from the strobe), which waits for it and so holds the FIFO of subcarrier
    // 12. Slots B to D, each shorter than the wait, bring one grant each on subcarrier 12 from their
    // strobe: a one-word single grant, a grant on subcarriers 12 and 13 whose header fails its CRC on
    // subcarrier 13, and a two-word single grant, whose descriptor is the fourth. The discarded grant
    // has 1, 4, 5 and 1 words stored on subcarrier 12 in the four cycles. Slot E brings a single
    // grant on subcarrier 12 from word 40. A drop that skips other than the discarded grant's own
    // words gives the two-word grant or the next one wrong or missing words.
    localparam int HELD_DROP_CYCLES = 4;
    int held_drop_map = -1;
    int held_drop_first_slot = -1;

    function void build_held_drop_cycles(int m);
      int n;
      int gi;
      int lengths [5];
      int discarded_W [HELD_DROP_CYCLES];
      held_drop_map = m;
      lengths = '{150, 8, 10, 8, 80};
      discarded_W = '{2, 8, 9, 1};
      later_map_request_slot[m] = slots.size() - 5;
      map_clear(m);
      map_add(m, 7, 16'h0800);
      map_add(m, 7, 16'h5000);
      map_close_slot(m);
      map_add(m, 8, 16'h1000);
      map_close_slot(m);
      map_add(m, 9, 16'h3000);
      map_close_slot(m);
      map_add(m, 10, 16'h1000);
      map_close_slot(m);
      map_add(m, 11, 16'h1000);
      map_close_slot(m);
      map_close(m);
      for (int c = 0; c < HELD_DROP_CYCLES; c++)
        for (int ms = 0; ms < 5; ms++) begin
          n = add_slot(lengths[ms], m, ms, 1'b1);
          if (c == 0 && ms == 0)
            held_drop_first_slot = n;
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            for (int s = 0; s < 16; s++)
              burst_offset[s] = (ms == 0) ? pick(0, 31) : 0;
            case (ms)
              0: begin
                if (grants[gi].mask == 16'h0800) begin
                  grants[gi].W = 140;
                  burst_offset[11] = (lengths[ms] - 145) * 32 + pick(0, 31);
                end else
                  grants[gi].W = 128;
              end
              1: grants[gi].W = 1;
              2: begin
                grants[gi].W = discarded_W[c];
                burst_offset[13] = 32;
                fault[13] = M_BAD_CRC;
                grants[gi].fates = F_DISCARD;
                expect_counter[C_CRC]++;
              end
              3: grants[gi].W = 2;
              default: begin
                burst_offset[12] = 40 * 32;
                grants[gi].W = pick(10, 20);
              end
            endcase
            emit_grant(gi);
          end
        end
    endfunction

    // Cycles of the errors run on an eighth map, in which a grant that held the second place of the
    // full descriptor FIFO of subcarrier 12 is discarded, so that the queue drops the stored words of a
    // head whose count was kept in the FIFO's entry while two later descriptors stood behind it
    // (Interface, Header checks). Slot A is that of the sixth map: leaf 7 has a grant on subcarrier
    // 11 ending with the slot and a grant on subcarriers 12 and 14 (W of 128, from the strobe), which
    // waits for it and so holds the FIFO of subcarrier 12. Slots B to D, each shorter than the wait,
    // bring one grant each on subcarrier 12 from their strobe: a grant on subcarriers 12 and 13 whose
    // header fails its CRC on subcarrier 13, a single grant of 3, 1, 2 and 4 words in the four
    // cycles, and a two-word single grant, whose descriptor is the fourth. The discarded grant has 1,
    // 4, 5 and 1 words stored on subcarrier 12, in each cycle a count other than that of the single
    // grant behind it. Slot E brings a single grant on subcarrier 12 from word 40. A drop that skips
    // other than the discarded grant's own words gives the single grants behind it wrong or missing
    // words.
    localparam int FRONT_DROP_CYCLES = 4;
    int front_drop_map = -1;

    function void build_front_drop_cycles(int m);
      int n;
      int gi;
      int lengths [5];
      int discarded_W [FRONT_DROP_CYCLES];
      int behind_W [FRONT_DROP_CYCLES];
      front_drop_map = m;
      lengths = '{150, 10, 8, 8, 80};
      discarded_W = '{2, 8, 9, 1};
      behind_W = '{3, 1, 2, 4};
      later_map_request_slot[m] = slots.size() - 5;
      map_clear(m);
      map_add(m, 7, 16'h0800);
      map_add(m, 7, 16'h5000);
      map_close_slot(m);
      map_add(m, 9, 16'h3000);
      map_close_slot(m);
      map_add(m, 8, 16'h1000);
      map_close_slot(m);
      map_add(m, 10, 16'h1000);
      map_close_slot(m);
      map_add(m, 11, 16'h1000);
      map_close_slot(m);
      map_close(m);
      for (int c = 0; c < FRONT_DROP_CYCLES; c++)
        for (int ms = 0; ms < 5; ms++) begin
          n = add_slot(lengths[ms], m, ms, 1'b1);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            for (int s = 0; s < 16; s++)
              burst_offset[s] = (ms == 0) ? pick(0, 31) : 0;
            case (ms)
              0: begin
                if (grants[gi].mask == 16'h0800) begin
                  grants[gi].W = 140;
                  burst_offset[11] = (lengths[ms] - 145) * 32 + pick(0, 31);
                end else
                  grants[gi].W = 128;
              end
              1: begin
                grants[gi].W = discarded_W[c];
                burst_offset[13] = 32;
                fault[13] = M_BAD_CRC;
                grants[gi].fates = F_DISCARD;
                expect_counter[C_CRC]++;
              end
              2: grants[gi].W = behind_W[c];
              3: grants[gi].W = 2;
              default: begin
                burst_offset[12] = 40 * 32;
                grants[gi].W = pick(10, 20);
              end
            endcase
            emit_grant(gi);
          end
        end
    endfunction

    // Cycles of the errors run on a seventh map, in which a share set aside on subcarrier 4 is sent
    // from its bank entries while a later grant's words are written to the bank behind it, and
    // subcarrier 5, the other subcarrier of bank 2, drains a backlog for a wider grant and so takes
    // the read port whenever both ask (Interface, Order). Slot A gives leaf 1 a grant on subcarrier
    // 0 and leaf 3 one on subcarrier 1, both ending with the slot, and later grants of leaf 1 on
    // subcarrier 4 (W of 100) and of leaf 3 on subcarriers 5 and 9 (W of 180) from the strobe, which
    // wait for them: the share on subcarrier 4 is set aside once its burst has ended. Slot B brings
    // leaf 2 on subcarrier 4 (W of 100) from word 16 to 23, once the share has been released, and
    // slot C is empty. While the share is sent, subcarrier 4 is often left without a prefetch word
    // or a read while its bank entries wait and a pair of leaf 2's words is written: a staging or
    // arriving word of leaf 2 written to the share's row then would pass the share's entries.
    localparam int SERVED_SHARE_CYCLES = 4;
    int served_share_map = -1;

    function void build_served_share_cycles(int m);
      int n;
      int gi;
      int lengths [3];
      served_share_map = m;
      lengths = '{150, 150, 80};
      later_map_request_slot[m] = slots.size() - map_slots[m - 1];
      map_clear(m);
      map_add(m, 1, 16'h0001);
      map_add(m, 3, 16'h0002);
      map_add(m, 1, 16'h0010);
      map_add(m, 3, 16'h0220);
      map_close_slot(m);
      map_add(m, 2, 16'h0010);
      map_close_slot(m);
      map_add(m, 0, 0);
      map_close_slot(m);
      map_close(m);
      for (int c = 0; c < SERVED_SHARE_CYCLES; c++)
        for (int ms = 0; ms < 3; ms++) begin
          n = add_slot(lengths[ms], m, ms, 1'b1);
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            for (int s = 0; s < 16; s++)
              burst_offset[s] = pick(0, 31);
            case (grants[gi].mask)
              16'h0001, 16'h0002: begin
                grants[gi].W = 140;
                burst_offset[$clog2(grants[gi].mask)] = (lengths[ms] - 145) * 32 + pick(0, 31);
              end
              16'h0010: begin
                grants[gi].W = 100;
                if (ms == 1)
                  burst_offset[4] = 32 * (16 + c * 2) + pick(0, 31);
              end
              default: grants[gi].W = 180;
            endcase
            emit_grant(gi);
          end
        end
    endfunction

    // Cycles of the errors run on a ninth map, with group 1 twenty words behind the other groups, in
    // which a single grant set aside for its leaf must send once the leaf's earlier grant has been
    // discarded (Interface, Latency). Slot A gives leaf 7 a grant on subcarriers 5 and 6 (W of 11)
    // ending with the slot. Subcarrier 6 carries no sync field, so its search ends with a sync error
    // at group 1's next strobe, 20 words into slot B on the other groups, and the grant is
    // discarded. In slot B leaf 7's grant on subcarrier 1 (W of 16, from the strobe) waits for it and
    // is set aside once its burst has ended. Leaf 6 has a grant on subcarriers 6 and 10 (W of 34)
    // ending with the slot, and single grants of leaves 11 to 23 (W of 2 to 6) take the other
    // subcarriers. Those outside group 1 bring their headers to the pins with group 1's strobe or up
    // to three words after it and end in words 23 to 26, and those on subcarriers 4 and 7 end in
    // word 6 of group 1's slot, so that their final beats leave back to back while the discard is
    // under way. Slot C brings leaf 30 on subcarrier 1 (W of 31, from the strobe), which passes the
    // set-aside grant, and leaf 5 on subcarrier 4 (W of 20, ending with the slot). Slot D is empty and
    // one word longer in each cycle, which moves the next cycle's traffic by a third of a core period.
    // The map holds twelve such cycles, which move leaf 7's grant of slot B and leaf 30's grant of
    // slot C over the twelve subcarriers outside group 1, with leaf 6 on subcarrier 11 in place of 10
    // where they take 10. After four cycles come fifteen in which leaf 30's burst of 48 words overruns
    // slot C. In the first twelve slot C is 24 or 25 words long, so that the loss comes while leaf
    // 30's grant waits aside for the set-aside grant, once on every subcarrier outside group 1. In the
    // next three it is 26 to 28 words long, so that the loss comes as leaf 30's grant returns or soon
    // after. One cycle as the first four ends the run, which thus walks the map one and two thirds
    // times.
    localparam int SET_ASIDE_DISCARD_CYCLES = 4;
    localparam int SET_ASIDE_MAP_CYCLES = 12;
    localparam int SET_ASIDE_LOSS_CYCLES = SET_ASIDE_MAP_CYCLES + 3;
    localparam int SET_ASIDE_DISCARD_LAG = 20;
    localparam int SET_ASIDE_DISCARD_SYNC_LIMIT = 45;
    localparam int SET_ASIDE_SUBCARRIERS [SET_ASIDE_MAP_CYCLES] = '{1, 8, 12, 2, 0, 9, 13, 3, 10, 14, 11, 15};
    int set_aside_discard_map = -1;
    int set_aside_discard_first = -1;
    int set_aside_slots [$];
    int set_aside_grants [$];
    int passing_grants [$];

    function void build_set_aside_discard_cycles(int m);
      int n;
      int gi;
      int sub;
      int leaf;
      int place;
      int header_word;
      int last_word;
      int lengths [4];
      int set_aside_sub;
      int wide_mask;
      int map_cycle;
      int loss_cycle;
      bit loss;
      set_aside_discard_map = m;
      lengths = '{31, 30, 34, 80};
      later_map_request_slot[m] = slots.size() - 5;
      map_clear(m);
      for (int r = 0; r < SET_ASIDE_MAP_CYCLES; r++) begin
        set_aside_sub = SET_ASIDE_SUBCARRIERS[r];
        wide_mask = (1 << 6) | (1 << ((set_aside_sub == 10) ? 11 : 10));
        map_add(m, 7, 16'h0060);
        map_close_slot(m);
        map_add(m, 7, 1 << set_aside_sub);
        map_add(m, 6, wide_mask);

        // single grants beside the set-aside grant and leaf 6
        leaf = 11;
        for (int s = 0; s < 16; s++)
          if ((((wide_mask | (1 << set_aside_sub)) >> s) & 1) == 0) begin
            map_add(m, leaf, 1 << s);
            leaf++;
          end
        map_close_slot(m);
        map_add(m, 30, 1 << set_aside_sub);
        map_add(m, 5, 16'h0010);
        map_close_slot(m);
        map_add(m, 0, 0);
        map_close_slot(m);
      end
      map_close(m);

      // group 1 idle for 20 words before the first cycle
      for (int i = 0; i < SET_ASIDE_DISCARD_LAG; i++)
        gap_index[1].push_back(slots[$].start + slots[$].length);

      for (int c = 0; c < SET_ASIDE_DISCARD_CYCLES + SET_ASIDE_LOSS_CYCLES + 1; c++) begin
        loss = c >= SET_ASIDE_DISCARD_CYCLES && c < SET_ASIDE_DISCARD_CYCLES + SET_ASIDE_LOSS_CYCLES;
        map_cycle = c % SET_ASIDE_MAP_CYCLES;
        set_aside_sub = SET_ASIDE_SUBCARRIERS[map_cycle];
        loss_cycle = c - SET_ASIDE_DISCARD_CYCLES;
        if (!loss)
          lengths[2] = 34;
        else if (loss_cycle < SET_ASIDE_MAP_CYCLES)
          lengths[2] = 24 + loss_cycle % 2;
        else
          lengths[2] = 26 + loss_cycle - SET_ASIDE_MAP_CYCLES;
        lengths[3] = 80 + c;
        for (int ms = 0; ms < 4; ms++) begin
          n = add_slot(lengths[ms], m, 4 * map_cycle + ms, 1'b1);
          if (c == 0 && ms == 0)
            set_aside_discard_first = n;
          if (ms == 1)
            set_aside_slots.push_back(n);
          place = 0;
          make_grants(n);
          foreach (slot_grants[i]) begin
            gi = slot_grants[i];
            sub = $clog2(grants[gi].mask);
            for (int s = 0; s < 16; s++)
              burst_offset[s] = pick(0, 31);
            case (grants[gi].leaf)
              7: begin
                if (ms == 0) begin
                  grants[gi].W = 11;
                  burst_offset[5] = (lengths[ms] - 10) * 32 + pick(0, 31);
                  fault[6] = M_NO_SYNC;
                  grants[gi].fates = F_DISCARD;
                  expect_counter[C_SYNC]++;
                end else begin
                  grants[gi].W = 16;
                  set_aside_grants.push_back(gi);
                end
              end
              6: begin
                grants[gi].W = 34;
                for (int s = 0; s < 16; s++)
                  if (grants[gi].mask[s])
                    burst_offset[s] = (lengths[ms] - 21) * 32 + pick(0, 31);
              end
              30: begin
                grants[gi].W = loss ? 48 : 31;
                burst_offset[set_aside_sub] = 0;
                passing_grants.push_back(gi);
                if (loss) begin
                  grants[gi].fates = F_LOSE;
                  expect_counter[C_LOSS]++;
                end
              end
              5: begin
                grants[gi].W = 20;
                burst_offset[4] = (lengths[ms] - 24) * 32 + pick(0, 31);
              end
              default: begin
                if (sub == 5) begin
                  grants[gi].W = pick(2, 6);
                  burst_offset[5] = pick(0, 32 * (lengths[ms] - 4 - grants[gi].W));
                end else if (sub / 4 == 1) begin
                  grants[gi].W = pick(2, 3);
                  burst_offset[sub] = 32 * (3 - grants[gi].W) + 1 + pick(0, 31);
                end else begin
                  last_word = SET_ASIDE_DISCARD_LAG + 3 + 4 * place / 10;
                  header_word = (last_word - 2 < SET_ASIDE_DISCARD_LAG + 3) ? last_word - 2 : SET_ASIDE_DISCARD_LAG + 3;
                  header_word = pick(SET_ASIDE_DISCARD_LAG, header_word);
                  grants[gi].W = last_word - header_word;
                  burst_offset[sub] = 32 * (header_word - 3) + 1 + pick(0, 31);
                  place++;
                end
              end
            endcase
            emit_grant(gi);
          end
        end
      end
    endfunction

    // Slots B and C of the ninth map keep the rules after a discard, so each must meet the latency
    // limit at the ports. The log gives, for each cycle, its subcarrier and how long after the final
    // beat of leaf 30's grant of slot C, its abort beat where the grant is lost, the set-aside grant of
    // slot B sent its beat.
    function void check_set_aside_discard_cycles();
      int n;
      real latency [2];
      real worst;
      real after_passing;
      worst = 0.0;
      foreach (set_aside_slots[i]) begin
        for (int j = 0; j < 2; j++) begin
          n = set_aside_slots[i] + j;
          latency[j] = real'(slots[n].last_beat_ps - slot_launch_ps(n)) / real'(core_period_ps);
          if (slots[n].done != slots[n].expect_done)
            continue;
          if (latency[j] > PORT_LATENCY_LIMIT)
            fail($sformatf("slot %0d of the ninth map, after a discarded grant: %0.2f cycles at the ports, above %0.2f",
                           n, latency[j], PORT_LATENCY_LIMIT));
        end
        after_passing = real'(grants[set_aside_grants[i]].end_ps - grants[passing_grants[i]].end_ps) /
                        real'(core_period_ps);
        $display("ninth map, cycle %0d on subcarrier %0d: slot B %0.2f and slot C %0.2f cycles at the ports, %s",
                 i, $clog2(grants[set_aside_grants[i]].mask), latency[0], latency[1],
                 $sformatf("leaf 7's beat of slot B %0.2f cycles after the %s of leaf 30's grant of slot C", after_passing,
                           grants[passing_grants[i]].fates == F_LOSE ? "abort beat" : "final beat"));
        if (latency[0] > worst)
          worst = latency[0];
      end
      $display("FIGURE set_aside_discard_latency_cycles %0.2f", worst);
    endfunction

    // every grant of the sixth to ninth maps of the errors run must end as planned
    function void check_held_drop_cycles();
      string which;
      foreach (slots[n]) begin
        if (!slots[n].process || n < held_drop_first_slot)
          continue;
        if (slots[n].map == held_drop_map)
          which = "sixth";
        else if (slots[n].map == served_share_map)
          which = "seventh";
        else if (slots[n].map == front_drop_map)
          which = "eighth";
        else if (slots[n].map == set_aside_discard_map)
          which = "ninth";
        else
          continue;
        if (slots[n].done != slots[n].expect_done)
          fail($sformatf("slot %0d of the %s map: %0d of %0d grants completed", n, which, slots[n].done,
                         slots[n].expect_done));
      end
    endfunction

    function bit build_test();
      case (test_name)
        "workload": build_workload();
        "latency": build_latency();
        "widths": build_widths();
        "leaf_wait": build_widths();
        "errors": build_errors();
        "sync": build_sync();
        "swap": build_swap();
        "reset_core": build_reset_core();
        "reset_lanes": build_reset_lanes();
        "registers": build_registers();
        "ordering": build_ordering();
        "short_slots": build_short_slots();
        "shared": build_shared();
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

  endclass

  bench_logic bench = new;

  task automatic wait_until(longint time_ps);
    if (time_ps > $time)
      #(time_ps - $time);
  endtask

  task automatic wait_index(int g, int index);
    wait_until(bench.index_ps(g, index) + LANE_LAUNCH_PS);
  endtask

  // clocks and lane drivers
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = longint'(period_ns * 1000.0);
    #(500);
    forever begin
      if (!core_clock_stopped) begin
        core_clk = 1'b1;
        last_posedge_ps = $time;
      end
      #(core_period_ps / 2);
      core_clk = 1'b0;
      #(core_period_ps - core_period_ps / 2);
    end
  end

  function automatic void drive_group(int g, longint c);
    longint index;
    int s;
    index = c - first_cycle[g] - gaps_passed[g];
    if (lanes_running && gaps_passed[g] < gap_index[g].size() && index == gap_index[g][gaps_passed[g]]) begin
      gaps_passed[g]++;
      index = -1;
    end
    if (!lanes_running || index < 0 || index >= content_length) begin
      lane_data[g] = '0;
      lane_valid_pins[g] = '0;
      lane_slot[g] = 1'b0;
      return;
    end
    lane_slot[g] = lane_strobe[index * 4 + g];
    for (int i = 0; i < 4; i++) begin
      s = 4 * g + i;
      lane_data[g][32 * i +: 32] = lane_word[index * 16 + s];
      lane_valid_pins[g][i] = lane_valid[index * 16 + s];
      if (lane_valid[index * 16 + s] && index >= measure_from && index < measure_to)
        measured_bits += 32;
    end
  endfunction

  // scan clock at its own period, ignored while test_mode is low
  initial begin
    #(1700);
    forever begin
      scan_clk = 1'b1;
      #(2500);
      scan_clk = 1'b0;
      #(2500);
    end
  end

  for (genvar g = 0; g < 4; g++) begin : lane_group
    initial begin
      fclk[g] = 1'b0;
      lane_data[g] = '0;
      lane_valid_pins[g] = '0;
      lane_slot[g] = 1'b0;
      for (longint c = 0; ; c++) begin
        wait_until(bench.edge_ps(g, c));
        fclk[g] = 1'b1;
        #(LANE_LAUNCH_PS);
        drive_group(g, c);
        #(FCLK_PS / 2 - LANE_LAUNCH_PS);
        fclk[g] = 1'b0;
      end
    end
  end

  task automatic start_lanes();
    longint go_ps;
    go_ps = $time + 2 * FCLK_PS;
    for (int g = 0; g < 4; g++)
      if (groups_aligned)
        first_cycle[g] = (go_ps + FCLK_PS - 1) / FCLK_PS + 1;
      else
        first_cycle[g] = (go_ps - group_phase_ps[g] + FCLK_PS - 1) / FCLK_PS;
    bench.plan_phase_steps();
    lanes_running = 1'b1;
  endtask

  // output and register port monitor
  always @(negedge core_clk) begin
    core_cycle++;
    if (!rst_core_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (watch_outputs && !finished) begin
      if (core_reset_cycles > RESET_SETTLE_CYCLES && (cl_valid || reg_ack))
        bench.fail($sformatf("cl_valid %0d reg_ack %0d during core reset", cl_valid, reg_ack));
      if (cl_valid)
        bench.take_beat(int'(cl_tag[4:0]), cl_tag[5], int'(cl_lanes), cl_data);
      else if (cl_data != '0 || cl_tag != '0 || cl_lanes != '0)
        bench.fail($sformatf("client outputs not zero between beats (tag %02h lanes %0d)", cl_tag, cl_lanes));
      if (!reg_ack && reg_rdata != 32'h0)
        bench.fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
      if (reg_ack && !reg_busy)
        bench.fail("reg_ack without a request");
    end
  end

  // register port
  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, input int wait_limit);
    int waited;
    while (reg_busy)
      @(posedge core_clk);
    reg_busy = 1'b1;
    @(posedge core_clk);
    #(CORE_LAUNCH_PS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : bench.random32();
    waited = 0;
    read_data = 32'h0;
    forever begin
      @(negedge core_clk);
      if (reg_ack)
        break;
      waited++;
      if (waited > wait_limit) begin
        if (write)
          bench.fail($sformatf("no reg_ack within %0d cycles for a write of %03h", wait_limit, address));
        else
          bench.fail($sformatf("no reg_ack within %0d cycles for a read of %03h", wait_limit, address));
        break;
      end
    end
    read_data = reg_rdata;
    reg_last_wait = waited;
    reg_ack_ps = $time;
    @(posedge core_clk);
    #(CORE_LAUNCH_PS);
    reg_req = 1'b0;
    reg_we = bench.random32() & 1;
    reg_addr = 12'(bench.random32());
    reg_wdata = bench.random32();
    @(negedge core_clk);
    if (!reg_ack && waited <= wait_limit)
      bench.fail($sformatf("reg_ack fell before reg_req at %03h", address));
    @(negedge core_clk);
    if (reg_ack)
      bench.fail($sformatf("reg_ack still high a cycle after reg_req fell at %03h", address));
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1'b1, address, data, ignored, REG_WAIT_LIMIT);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 32'h0, data, REG_WAIT_LIMIT);
  endtask

  task automatic reg_check(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                           input string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      bench.fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data,
                           expected, mask));
  endtask

  task automatic program_map(int m);
    for (int e = 0; e < map_size[m]; e++)
      reg_write(REG_MAP + 12'(e), map_entry[m][e]);
  endtask

  task automatic check_map(int m, string what);
    for (int e = 0; e < map_size[m]; e++)
      reg_check(REG_MAP + 12'(e), map_entry[m][e], 32'hFFFF_FFFF, what);
  endtask

  task automatic check_counters(string what);
    bit [31:0] value;
    for (int c = 0; c < 8; c++) begin
      if (expect_counter[c] < 0)
        continue;
      reg_read(REG_COUNTER + 12'(c), value);
      if (int'(value) < expect_counter[c] || int'(value) > expect_counter_high[c])
        bench.fail($sformatf("%s: counter %03h reads %0d, expected %0d..%0d", what, REG_COUNTER + 12'(c), value,
                             expect_counter[c], expect_counter_high[c]));
    end
  endtask

  // gc_sync once a grant cycle, ahead of slot 0 on every group
  task automatic pulse_gc_sync(longint target, int n);
    if ($time + CORE_LAUNCH_PS > target)
      bench.fail($sformatf("gc_sync for slot %0d is late", n));
    forever begin
      @(posedge core_clk);
      if ($time + core_period_ps + CORE_LAUNCH_PS > target)
        break;
    end
    #(CORE_LAUNCH_PS);
    gc_sync = 1'b1;
    if ($test$plusargs("trace"))
      $display("trace %0t ps: gc_sync for slot %0d", $time, n);
    @(posedge core_clk);
    #(CORE_LAUNCH_PS);
    gc_sync = 1'b0;
  endtask

  task automatic run_gc_sync();
    longint target;
    longint earliest;
    foreach (slots[n]) begin
      if (!slots[n].cycle_start)
        continue;
      target = bench.strobe_ps(n, 0);
      for (int g = 1; g < 4; g++)
        if (bench.strobe_ps(n, g) < target)
          target = bench.strobe_ps(n, g);
      target -= (slots[n].gc_lead_cycles != 0 ? slots[n].gc_lead_cycles : GC_LEAD_CYCLES) * core_period_ps;
      earliest = 0;
      if (n > 0)
        for (int g = 0; g < 4; g++)
          if (bench.strobe_ps(n - 1, g) + GC_AFTER_STROBE_CYCLES * core_period_ps > earliest)
            earliest = bench.strobe_ps(n - 1, g) + GC_AFTER_STROBE_CYCLES * core_period_ps;
      if (target < earliest)
        bench.scenario_error($sformatf("slot %0d too short to place gc_sync before slot %0d", n - 1, n));
      pulse_gc_sync(target, n);
    end
  endtask

  // register setup before the lanes start
  task automatic prepare_common();
    if (sync_now != SYNC_RESET && test_name != "sync")
      reg_write(REG_SYNC_WORD, sync_now);
    if (sync_limit_now != 8)
      reg_write(REG_SYNC_LIMIT, 32'(sync_limit_now));
    program_map(first_map);
    reg_write(REG_SWAP, 32'h1);
  endtask

  task automatic expect_status(bit [31:0] expected, bit [31:0] mask, string what);
    reg_check(REG_STATUS, expected, mask, what);
  endtask

  // tests that drive the ports beside the lanes
  task automatic control_sync();
    int n;
    n = slots.size();
    foreach (slots[i])
      if (slots[i].map_slot == 3 && i >= 2 + 7 * 4 && i < n && slots[i].process) begin
        n = i;
        break;
      end
    wait_index(0, slots[n].start + 50);
    expect_no_header_errors(SYNC_RESET);
    reg_write(REG_SYNC_WORD, SYNC_OTHER);
    reg_check(REG_SYNC_WORD, SYNC_OTHER, 32'hFFFF_FFFF, "sync word after the change");
    control_sync_rotation();
  endtask

  // no header may have failed its CRC or missed its sync copies in the cycles of a sync word
  task automatic expect_no_header_errors(bit [31:0] word);
    reg_check(REG_COUNTER + 12'(C_CRC), 32'h0, 32'hFFFF_FFFF,
              $sformatf("CRC_ERRORS after the cycles of sync word %08h", word));
    reg_check(REG_COUNTER + 12'(C_SYNC), 32'h0, 32'hFFFF_FFFF,
              $sformatf("SYNC_ERRORS after the cycles of sync word %08h", word));
  endtask

  // each sync word equal to a rotation of itself is written in the last slot of the cycles before
  // it, after that slot's bursts
  task automatic control_sync_rotation();
    int n;
    bit [31:0] previous;
    for (int r = 0; r < bench_logic::ROTATION_WORDS; r++) begin
      n = bench.rotation_slot + 4 * bench_logic::ROTATION_CYCLES * r - 1;
      previous = (r == 0) ? SYNC_OTHER : bench.rotation_word(r - 1);
      wait_index(0, slots[n].start + 50);
      expect_no_header_errors(previous);
      reg_write(REG_SYNC_WORD, bench.rotation_word(r));
      reg_check(REG_SYNC_WORD, bench.rotation_word(r), 32'hFFFF_FFFF, "sync word after the change");
    end
  endtask

  task automatic control_swap();
    bit [31:0] data;
    wait_index(0, slots[cycle_slot[0]].start + 5);
    program_map(1);
    wait_index(0, slots[cycle_slot[1]].start + 5);
    reg_write(REG_SWAP, 32'h1);
    bench.check_swap_request(cycle_slot[1], reg_ack_ps);
    reg_check(REG_SWAP, 32'h1, 32'hFFFF_FFFF, "swap pending after the request");
    expect_status(32'hF7, 32'hF7, "status with a swap pending");
    reg_access(1'b1, REG_MAP + 12'd200, 32'h0012_3456, data, 20000);
    if (reg_last_wait <= REG_WAIT_LIMIT)
      bench.fail("map write was not held while the swap was pending");
    if (reg_ack_ps > bench.strobe_ps(cycle_slot[2], 0))
      bench.fail("swap applied after slot 0 of the next cycle reached the pins");
    expect_status(32'hF4, 32'hF7, "status after the first swap in traffic");
    reg_check(REG_MAP + 12'd200, 32'h0012_3456, 32'hFFFF_FFFF, "map write held over the swap");
    check_map(0, "replaced map kept in the shadow");
    wait_index(0, slots[cycle_slot[3]].start + 5);
    reg_write(REG_SWAP, 32'h1);
    bench.check_swap_request(cycle_slot[3], reg_ack_ps);
    reg_write(REG_SWAP, 32'h1);
    reg_access(1'b0, REG_MAP, 32'h0, data, 20000);
    if (reg_last_wait <= REG_WAIT_LIMIT)
      bench.fail("map read was not held while the swap was pending");
    if (data != map_entry[1][0])
      bench.fail($sformatf("map read held over the swap returned %08h, expected %08h from the replaced map", data,
                           map_entry[1][0]));
    expect_status(32'hF6, 32'hF7, "status after the second swap in traffic");
    wait_index(0, slots[cycle_slot[5]].start + 5);
    expect_status(32'hF6, 32'hF7, "status a cycle after the double request");
    reg_check(REG_SWAP, 32'h0, 32'hFFFF_FFFF, "swap register after the double request");
  endtask

  task automatic check_counters_zero(string what);
    for (int c = 0; c < 8; c++)
      reg_check(REG_COUNTER + 12'(c), 32'h0, 32'hFFFF_FFFF, what);
  endtask

  task automatic control_reset_core();
    bit [31:0] data;
    int n;

    // first reset, with a write raised in the first cycle after it ends
    n = cycle_slot[2] + 2;
    wait_index(0, slots[n].start + 40);
    @(posedge core_clk);
    #(CORE_LAUNCH_PS);
    rst_core_n = 1'b0;
    bench.cut_open_grants(n);
    repeat (8)
      @(posedge core_clk);
    #(CORE_LAUNCH_PS);
    rst_core_n = 1'b1;
    final_beats_counted = final_beats;
    reg_access(1'b1, REG_SYNC_LIMIT, 32'd9, data, REG_WAIT_LIMIT + 3);
    bench.purge_cut_grants();
    reg_check(REG_SYNC_LIMIT, 32'd9, 32'hFFFF_FFFF, "write in the first cycle after the core reset");
    reg_check(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "identifier after the core reset");
    expect_status(32'h0, 32'hFFFF_FFFF, "status after the core reset");
    check_counters_zero("counters after the core reset");
    reg_check(REG_SYNC_WORD, SYNC_RESET, 32'hFFFF_FFFF, "sync word after the core reset");
    check_map(0, "shadow map kept over the core reset");
    reg_write(REG_SWAP, 32'h1);
    expect_status(32'h1, 32'hFFFF_FFFF, "status with the swap pending after the core reset");
    wait_index(0, slots[cycle_slot[4]].start + 20);
    expect_status(32'hF6, 32'hF7, "status after traffic resumed");

    // second reset, with a read held high through it
    n = cycle_slot[6] + 1;
    wait_index(0, slots[n].start + 30);
    @(posedge core_clk);
    #(CORE_LAUNCH_PS);
    rst_core_n = 1'b0;
    bench.cut_open_grants(n);
    fork
      begin
        repeat (3)
          @(posedge core_clk);
        reg_access(1'b0, REG_ID, 32'h0, data, 60);
        if (data != BLOCK_ID)
          bench.fail($sformatf("read raised during the core reset returned %08h", data));
      end
      begin
        repeat (20)
          @(posedge core_clk);
        #(CORE_LAUNCH_PS);
        rst_core_n = 1'b1;
        final_beats_counted = final_beats;
      end
    join
    bench.purge_cut_grants();
    reg_check(REG_SYNC_LIMIT, 32'd8, 32'hFFFF_FFFF, "sync limit back at its reset value");
    expect_status(32'h0, 32'hFFFF_FFFF, "status after the second core reset");
    reg_write(REG_SWAP, 32'h1);
    wait_index(0, slots[cycle_slot[8]].start + 20);
    expect_status(32'hF6, 32'hF7, "status after traffic resumed again");
    control_core_reset_sweep();
    control_gc_episodes();
  endtask

  // core resets timed to the header of a one-word grant, each with a read raised in the first cycle
  // after it
  task automatic control_core_reset_sweep();
    bit [31:0] data;
    int n;
    int gi;
    longint launch;
    string outcome;
    if (core_swap_slot < 0)
      return;
    program_map(1);
    wait_index(0, slots[core_swap_slot].start + 5);
    reg_write(REG_SWAP, 32'h1);
    bench.check_swap_request(core_swap_slot, reg_ack_ps);
    foreach (core_sweep_slot[i]) begin
      n = core_sweep_slot[i];
      gi = core_sweep_grant[i];
      launch = bench.index_ps(1, int'(grants[gi].header_index[1]) - 1) + LANE_LAUNCH_PS;
      wait_until(launch + longint'(core_sweep_offset[i] * real'(core_period_ps)));
      rst_core_n = 1'b0;
      if ($test$plusargs("trace"))
        $display("trace %0t ps: core reset %0.1f cycles after the header of %s", $time, core_sweep_offset[i],
                 bench.grant_name(gi));
      bench.cut_open_grants(n);
      repeat (8)
        @(posedge core_clk);
      #(CORE_LAUNCH_PS);
      rst_core_n = 1'b1;
      final_beats_counted = final_beats;
      reg_access(1'b0, REG_ID, 32'h0, data, REG_WAIT_LIMIT + 3);
      if (data != BLOCK_ID)
        bench.fail($sformatf("read in the first cycle after a timed core reset returned %08h", data));
      expect_status(32'h0, 32'hFFFF_FFFF, "status after a timed core reset");
      outcome = (grants[gi].outcome == F_PASS) ? "data beat" : "no beat";
      $display("core reset %0.1f cycles from the header of %s: %s", core_sweep_offset[i], bench.grant_name(gi),
               outcome);
      bench.purge_cut_grants();
    end
  endtask

  task automatic control_reset_lanes();
    int n;
    int g;
    longint reset_from;
    longint reset_to;
    for (g = 0; g < 4; g++) begin
      n = lane_reset_slot[g];
      wait_until(bench.index_ps(g, slots[n + 1].start + group_delay[g] - 14) + 500);
      rst_lane_n[g] = 1'b0;
      wait_until(bench.index_ps(g, slots[n + 1].start + group_delay[g]) - 600);
      rst_lane_n[g] = 1'b1;
      wait_index(0, slots[n + 2].start + 10);
      expect_status(32'hF6 & ~(32'h10 << g), 32'hF7, $sformatf("status while group %0d is out of the walk", g));
      wait_index(0, slots[n + 5].start + slots[n + 5].length + 10);
      expect_status(32'hF6, 32'hF7, $sformatf("status after group %0d rejoined", g));
    end

    // all four groups at once stop the walk, and the next gc_sync restarts it at entry 0
    n = all_lanes_reset_slot;
    reset_from = 0;
    reset_to = watchdog_ps;
    for (g = 0; g < 4; g++) begin
      if (bench.index_ps(g, slots[n + 1].start - 14) + 500 > reset_from)
        reset_from = bench.index_ps(g, slots[n + 1].start - 14) + 500;
      if (bench.index_ps(g, slots[n + 1].start) - 600 < reset_to)
        reset_to = bench.index_ps(g, slots[n + 1].start) - 600;
    end
    wait_until(reset_from);
    for (g = 0; g < 4; g++)
      rst_lane_n[g] = 1'b0;
    wait_until(reset_to);
    for (g = 0; g < 4; g++)
      rst_lane_n[g] = 1'b1;
    wait_index(0, slots[n + 2].start + 10);
    expect_status(32'h02, 32'hF7, "status with every group out of the walk");
    wait_index(0, slots[n + 5].start + slots[n + 5].length + 10);
    expect_status(32'hF6, 32'hF7, "status after the walk restarted");
  endtask

  task automatic prepare_registers();
    bit [31:0] data;
    int unmapped [10];
    unmapped = '{12'h005, 12'h00F, 12'h018, 12'h01F, 12'h020, 12'h0FF, 12'h200, 12'h205, 12'h800, 12'hFFF};
    reg_check(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "identifier");
    reg_check(REG_SWAP, 32'h0, 32'hFFFF_FFFF, "swap at reset");
    expect_status(32'h0, 32'hFFFF_FFFF, "status at reset");
    reg_check(REG_SYNC_WORD, SYNC_RESET, 32'hFFFF_FFFF, "sync word at reset");
    reg_check(REG_SYNC_LIMIT, 32'd8, 32'hFFFF_FFFF, "sync limit at reset");
    check_counters_zero("counters at reset");
    foreach (unmapped[i])
      reg_check(12'(unmapped[i]), 32'h0, 32'hFFFF_FFFF, "unmapped address");
    overflow_resets();

    // read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_check(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "identifier after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_status(32'h0, 32'hFFFF_FFFF, "status after a write");

    reg_write(REG_SYNC_WORD, SYNC_OTHER);
    reg_check(REG_SYNC_WORD, SYNC_OTHER, 32'hFFFF_FFFF, "sync word write");
    reg_write(REG_SYNC_LIMIT, 32'd37);
    reg_check(REG_SYNC_LIMIT, 32'd37, 32'hFFFF_FFFF, "sync limit write");
    reg_write(REG_SYNC_LIMIT, 32'(sync_limit_now));

    // the whole shadow window
    for (int e = 0; e < 256; e++) begin
      pattern[e] = bench.random32() & 32'h007F_FFFF;
      reg_write(REG_MAP + 12'(e), pattern[e]);
    end
    for (int e = 0; e < 256; e++)
      reg_check(REG_MAP + 12'(e), pattern[e], 32'hFFFF_FFFF, "shadow map read-back");

    // writes to unmapped addresses change nothing
    foreach (unmapped[i])
      reg_write(12'(unmapped[i]), 32'hFFFF_FFFF);
    foreach (unmapped[i])
      reg_check(12'(unmapped[i]), 32'h0, 32'hFFFF_FFFF, "unmapped address after a write");
    reg_check(REG_MAP + 12'd5, pattern[5], 32'hFFFF_FFFF, "shadow entry 5 after unmapped writes");
    reg_check(REG_MAP + 12'd255, pattern[255], 32'hFFFF_FFFF, "shadow entry 255 after unmapped writes");
    reg_check(REG_SYNC_WORD, SYNC_OTHER, 32'hFFFF_FFFF, "sync word after unmapped writes");
    reg_check(REG_SYNC_LIMIT, 32'(sync_limit_now), 32'hFFFF_FFFF, "sync limit after unmapped writes");
    check_counters_zero("counters after unmapped writes");
    expect_status(32'h0, 32'hFFFF_FFFF, "status after unmapped writes");

    // a swap requested with the walk stopped waits for gc_sync
    program_map(0);
    reg_write(REG_SWAP, 32'h1);
    reg_check(REG_SWAP, 32'h1, 32'hFFFF_FFFF, "swap pending");
    expect_status(32'h1, 32'hFFFF_FFFF, "status with a swap pending");
    reg_write(REG_SWAP, 32'h1);
    fork
      begin
        reg_access(1'b1, REG_MAP + 12'd250, 32'h0055_AA55, data, 20000);
        if (reg_last_wait <= 40)
          bench.fail("map write acknowledged while the swap was pending");
        held_write_done = 1'b1;
      end
    join_none
    repeat (50)
      @(posedge core_clk);
    if (held_write_done)
      bench.fail("map write done before gc_sync applied the swap");
  endtask

  task automatic control_registers();
    bit [31:0] data;
    int n;
    wait (held_write_done);
    expect_status(32'h6, 32'h7, "status after gc_sync applied the swap");
    reg_check(REG_SWAP, 32'h0, 32'hFFFF_FFFF, "swap after it was applied");
    reg_check(REG_MAP + 12'd250, 32'h0055_AA55, 32'hFFFF_FFFF, "held map write on the new shadow");
    wait_index(0, slots[cycle_slot[0]].start + 5);
    expect_status(32'hF6, 32'hF7, "status in traffic");
    program_map(1);
    check_map(1, "second map in the shadow");

    // counters after the faults of cycle 1, read and cleared in the quiet slot
    n = cycle_slot[1] + 5;
    wait_index(0, slots[n].start + 60);
    expect_counter = '{1, 1, 1, 1, 1, 2, 0, final_beats};
    expect_counter_high = expect_counter;
    check_counters("counters after the faults");
    for (int c = 0; c < 8; c++)
      reg_write(REG_COUNTER + 12'(c), bench.random32());
    final_beats_counted = final_beats;
    check_counters_zero("counters after clearing");
    expect_counter = '{1, 1, 0, 0, 0, 1, 0, 0};

    // swap during traffic with a map read held over it
    wait_index(0, slots[cycle_slot[2]].start + 5);
    reg_write(REG_SWAP, 32'h1);
    bench.check_swap_request(cycle_slot[2], reg_ack_ps);
    reg_access(1'b0, REG_MAP + 12'd250, 32'h0, data, 20000);
    if (reg_last_wait <= REG_WAIT_LIMIT)
      bench.fail("map read was not held while the swap was pending");
    if (data != pattern[250])
      bench.fail($sformatf("held map read returned %08h, expected %08h", data, pattern[250]));
    expect_status(32'hF4, 32'hF7, "status after the swap in traffic");
    check_map(0, "first map kept in the shadow");
    for (int e = map_size[0]; e < 256; e++)
      reg_check(REG_MAP + 12'(e), pattern[e], 32'hFFFF_FFFF, "pattern kept in the shadow");
    control_overflow();
  endtask

  // after the traffic, an elastic buffer overflow in every group while the core clock stands
  task automatic control_overflow();
    wait_until(bench.index_ps(3, content_length) + 20 * FCLK_PS);
    while (bench.open_grants() != 0)
      repeat (50)
        @(posedge core_clk);
    @(posedge core_clk);
    #(CORE_LAUNCH_PS);
    core_clock_stopped = 1'b1;
    #(16 * FCLK_PS);
    core_clock_stopped = 1'b0;
    repeat (20)
      @(posedge core_clk);
    expect_counter[C_OVERFLOW] = 4;
    reg_check(REG_COUNTER + 12'(C_OVERFLOW), 32'd4, 32'hFFFF_FFFF, "overflows after the core clock stopped");
  endtask

  // second map, written into the shadow once the walk runs and swapped in for a run's later cycles,
  // and a third to ninth map after it in the same way
  task automatic control_second_map();
    bit [31:0] data;
    if (second_map_request_slot < 0)
      return;
    wait_index(0, slots[2].start + 5);
    program_map(1);
    wait_index(0, slots[second_map_request_slot].start + second_map_request_word);
    reg_write(REG_SWAP, 32'h1);
    bench.check_swap_request(second_map_request_slot, reg_ack_ps);
    for (int m = 2; m < 9; m++) begin
      if (later_map_request_slot[m] < 0)
        continue;
      do
        reg_read(REG_SWAP, data);
      while (data[0]);
      program_map(m);
      wait_index(0, slots[later_map_request_slot[m]].start + second_map_request_word);
      reg_write(REG_SWAP, 32'h1);
      bench.check_swap_request(later_map_request_slot[m], reg_ack_ps);
    end
  endtask

  // a counter read back to back while a header event reaches it, from the slot strobe until 40
  // cycles after the last header: it never falls and grows by the expected number
  task automatic control_polls();
    bit [31:0] first;
    bit [31:0] value;
    bit [31:0] previous;
    int reads;
    foreach (poll_slot[i]) begin
      wait_index(0, slots[poll_slot[i]].start);
      reg_read(REG_COUNTER + 12'(C_LENGTH), first);
      previous = first;
      reads = 0;
      while ($time < bench.header_done_ps(poll_grant[i]) + 40 * core_period_ps) begin
        reg_read(REG_COUNTER + 12'(C_LENGTH), value);
        reads++;
        if (value < previous)
          bench.fail($sformatf("LENGTH_ERRORS fell from %0d to %0d while header results arrived", previous, value));
        previous = value;
      end
      if (previous - first != 32'(poll_increase[i]))
        bench.fail($sformatf("LENGTH_ERRORS grew by %0d over %0d reads, expected %0d from one grant", previous - first,
                             reads, poll_increase[i]));
    end
  endtask

  // lane group resets at offsets from the launch of a header word
  task automatic control_reset_sweep();
    int n;
    int g;
    int gi;
    longint launch;
    foreach (reset_sweep_slot[i]) begin
      n = reset_sweep_slot[i];
      g = reset_sweep_group[i];
      gi = reset_sweep_grant[i];
      launch = bench.index_ps(g, int'(grants[gi].header_index[g]) - 1) + LANE_LAUNCH_PS;
      wait_until(launch + longint'(reset_sweep_offset[i] * real'(core_period_ps)));
      rst_lane_n[g] = 1'b0;
      if ($test$plusargs("trace"))
        $display("trace %0t ps: group %0d reset %0.1f cycles after the header of %s", $time, g, reset_sweep_offset[i],
                 bench.grant_name(gi));
      #(14 * FCLK_PS);
      rst_lane_n[g] = 1'b1;
    end
  endtask

  // LOSS_ERRORS in slot 2 of each cycle with a timed reset and of the cycle after, where no loss is
  // under way
  task automatic control_loss_reads();
    bit [31:0] value;
    foreach (loss_read_slot[i]) begin
      wait_index(0, slots[loss_read_slot[i]].start + 10);
      reg_read(REG_COUNTER + 12'(C_LOSS), value);
      loss_read_value.push_back(int'(value));
      if ($test$plusargs("trace"))
        $display("trace %0t ps: LOSS_ERRORS %0d in slot %0d", $time, value, loss_read_slot[i]);
    end
  endtask

  // fine phase steps, placed once the coarse sweep has been measured and before any of their edges
  task automatic control_fine_sweep();
    if (filler_slot < 0)
      return;
    wait_index(3, slots[filler_slot].start);
    if (worst_sweep_step < 0) begin
      bench.fail("no coarse step measured before the fine steps");
      return;
    end
    if (sweep_slots_measured != SWEEP_STEPS)
      bench.fail($sformatf("coarse sweep measured %0d of %0d slots before the fine steps", sweep_slots_measured,
                           SWEEP_STEPS));
    for (int g = 0; g < 4; g++)
      if ($time >= bench.index_ps(g, slots[filler_slot + 1].start))
        bench.fail("fine steps placed after the filler slots began");
    bench.place_fine_steps();
  endtask

  // every group overflows once while the core clock stands, with the lanes idle
  task automatic overflow_all_groups(int periods, int expected);
    @(posedge core_clk);
    #(CORE_LAUNCH_PS);
    core_clock_stopped = 1'b1;
    #(longint'(periods) * FCLK_PS);
    core_clock_stopped = 1'b0;
    repeat (40)
      @(posedge core_clk);
    reg_check(REG_COUNTER + 12'(C_OVERFLOW), 32'(expected), 32'hFFFF_FFFF,
              $sformatf("OVERFLOWS after the core clock stood for %0d fclk periods", periods));
  endtask

  // The core reset and the lane group resets in the mask fall together at a phase that the bench
  // picks, and each rises after its own number of fclk periods. OVERFLOWS must then read exactly
  // the expected value.
  task automatic overflow_reset(int core_periods, bit [3:0] groups, int lane_periods, int expected);
    #(bench.pick(0, int'(FCLK_PS) - 1));
    fork
      if (core_periods > 0) begin
        rst_core_n = 1'b0;
        #(longint'(core_periods) * FCLK_PS);
        rst_core_n = 1'b1;
      end
      if (groups != 4'h0) begin
        for (int g = 0; g < 4; g++)
          if (groups[g])
            rst_lane_n[g] = 1'b0;
        #(longint'(lane_periods) * FCLK_PS);
        for (int g = 0; g < 4; g++)
          if (groups[g])
            rst_lane_n[g] = 1'b1;
      end
    join
    repeat (40)
      @(posedge core_clk);
    reg_check(REG_COUNTER + 12'(C_OVERFLOW), 32'(expected), 32'hFFFF_FFFF,
              $sformatf("OVERFLOWS after a core reset of %0d and a reset of groups %04b of %0d fclk periods",
                        core_periods, groups, lane_periods));
  endtask

  // Each reset meets an odd number of overflows in every group it clears. The core reset alone
  // comes last, so the registers run goes on from reset values, and its stop of the core clock
  // after the traffic must count one overflow in each group again.
  task automatic overflow_resets();
    overflow_all_groups(20, 4);
    for (int g = 0; g < 4; g++)
      overflow_reset(0, 4'(1 << g), 8 + 2 * g, 4);
    overflow_all_groups(30, 8);
    overflow_reset(0, 4'hF, 11, 8);
    overflow_all_groups(25, 12);
    overflow_reset(8, 4'hF, 14, 0);
    overflow_all_groups(40, 4);
    overflow_reset(11, 4'h0, 0, 0);
  endtask

  // gc_sync placed from 0.625 core cycles before to 3 core cycles after a strobe reaches the pins,
  // in the later cycles of the reset_core run on a third map
  // Each episode starts with the walk stopped, by a core reset or by a reset of all four groups,
  // and places its first gc_sync an eighth of a core cycle later against the strobe than the
  // episode before. The first five arrive before the strobe in the core cycle that ends with the
  // edge at which gc_sync is registered. A phase step at the strobe before gc_sync puts the four
  // groups on the phase of group 3 and sets its offset against core_clk.
  localparam int GC_MAP = 2;
  localparam int GC_EPISODES = 30;
  localparam int GC_OFFSET_STEPS = 8;
  localparam int GC_EARLY_STEPS = 5;
  localparam int GC_MIN_LEAD_CYCLES = 48;
  localparam int GC_MIN_AFTER_CYCLES = 8;
  localparam int GC_IDLE_WORDS = 70;
  localparam int GC_RESET_WORDS = 140;
  localparam int GC_FIRST_RESET_WORDS = 280;
  localparam int GC_CHECK_WORD = 30;
  localparam int GC_REARM_CYCLES = 9;
  localparam int GC_REARM_RESET_WORD = 32;
  localparam int GC_FIRST_STOP_WORD = 5;

  int gc_stop_slot [GC_EPISODES];
  int gc_sync_slot [GC_EPISODES];
  int gc_first_slot [GC_EPISODES];
  int gc_baseline [7] = '{default: 0};
  int gc_episode_misses = 0;
  int gc_rearm_first = 0;

  // a core reset stops the walk before episodes 0, 1, 4, 5 and so on, a reset of all four groups
  // before the others
  function automatic bit gc_core_stop(int e);
    return (e / 2) % 2 == 0;
  endfunction

  function automatic longint gc_offset_ps(int e);
    return longint'(e - GC_EARLY_STEPS) * core_period_ps / GC_OFFSET_STEPS;
  endfunction

  // Every episode has an idle slot for the stop, longer before the first, whose stop also writes the
  // map, then the idle slot whose strobe comes before gc_sync, and two grant cycles of a map of two
  // slots of sixteen single grants. In odd episodes the idle slot before slot 0 is as short as the
  // lead of 48 cycles allows. Group 3 carries one idle word before the episodes, so that it is the
  // latest group and the steps that put the others on its phase delay them.
  function automatic void build_gc_episodes();
    real period;
    longint period_ps;
    longint offset;
    int n;
    int length;
    period_ps = 941;
    if ($value$plusargs("period_ns=%f", period))
      period_ps = longint'(period * 1000.0);
    bench.map_clear(GC_MAP);
    bench.map_singles(GC_MAP, 0);
    bench.map_singles(GC_MAP, 16);
    bench.map_close(GC_MAP);
    gap_index[3].push_back(slots[$].start + slots[$].length);
    phase_step_slot[0] = 0;
    for (int e = 0; e < GC_EPISODES; e++) begin
      gc_stop_slot[e] = bench.add_slot((e == 0) ? GC_FIRST_RESET_WORDS : GC_RESET_WORDS, -1, 0, 1'b0);
      offset = longint'(e - GC_EARLY_STEPS) * period_ps / GC_OFFSET_STEPS;
      length = GC_IDLE_WORDS;
      if (e % 2 == 1)
        length = int'((GC_MIN_LEAD_CYCLES * period_ps + offset + FCLK_PS - 1) / FCLK_PS);
      n = bench.add_slot(length, -1, 0, 1'b0);
      gc_sync_slot[e] = n;
      phase_step_slot[e + 1] = n;
      phase_together[e + 1] = 1'b1;
      for (int c = 0; c < 2; c++)
        for (int ms = 0; ms < 2; ms++) begin
          n = bench.add_slot((ms == 0) ? 40 : (c == 0) ? 50 : 80, GC_MAP, ms, 1'b1);
          slots[n].cycle_start = 1'b0;
          if (c == 0 && ms == 0)
            gc_first_slot[e] = n;
          bench.make_grants(n);
          foreach (slot_grants[i]) begin
            for (int s = 0; s < 16; s++)
              burst_offset[s] = bench.pick(0, 64);
            grants[slot_grants[i]].W = bench.pick(1, 8);
            bench.emit_grant(slot_grants[i]);
          end
        end
    end
    build_gc_rearm();
    phase_steps_used = GC_EPISODES + 1;
  endfunction

  // With the walk running, group r is reset near the end of slot 0 in cycle 2r and rejoins at slot 0
  // of cycle 2r + 1. Its grants send nothing in slot 1 of cycle 2r, may send nothing in the three
  // slots after it rejoins, and must complete from the fourth on.
  function automatic void build_gc_rearm();
    int n;
    int gi;
    int g;
    gc_rearm_first = slots.size();
    for (int c = 0; c < GC_REARM_CYCLES; c++)
      for (int ms = 0; ms < 2; ms++) begin
        n = bench.add_slot((ms == 1) ? 50 : (c % 2 == 0 && c < 8) ? 52 : 40, GC_MAP, ms, 1'b1);
        slots[n].cycle_start = 1'b0;
        bench.make_grants(n);
        foreach (slot_grants[i]) begin
          gi = slot_grants[i];
          g = $clog2(grants[gi].mask) / 4;
          for (int s = 0; s < 16; s++)
            burst_offset[s] = bench.pick(0, 64);
          grants[gi].W = bench.pick(1, 8);
          if (c == 2 * g && ms == 1)
            grants[gi].fates = F_DISCARD;
          if ((c == 2 * g + 1) || (c == 2 * g + 2 && ms == 0))
            grants[gi].fates = F_PASS | F_DISCARD;
          bench.emit_grant(gi);
        end
      end
  endfunction

  function automatic longint gc_latest_strobe(int n);
    longint latest;
    latest = 0;
    for (int g = 0; g < 4; g++)
      if (bench.strobe_ps(n, g) > latest)
        latest = bench.strobe_ps(n, g);
    return latest;
  endfunction

  function automatic longint gc_earliest_strobe(int n);
    longint earliest;
    earliest = bench.strobe_ps(n, 0);
    for (int g = 1; g < 4; g++)
      if (bench.strobe_ps(n, g) < earliest)
        earliest = bench.strobe_ps(n, g);
    return earliest;
  endfunction

  // gc_sync at the first launch time at or after earliest
  task automatic gc_pulse_from(input longint earliest, output longint placed);
    forever begin
      @(posedge core_clk);
      if ($time + CORE_LAUNCH_PS >= earliest)
        break;
    end
    #(CORE_LAUNCH_PS);
    gc_sync = 1'b1;
    placed = $time;
    if ($test$plusargs("trace"))
      $display("trace %0t ps: gc_sync", $time);
    @(posedge core_clk);
    #(CORE_LAUNCH_PS);
    gc_sync = 1'b0;
  endtask

  // the counters that the traffic must leave unchanged, and GRANTS
  task automatic gc_check_counters(string what);
    bit [31:0] value;
    for (int c = 0; c <= C_OVERFLOW; c++) begin
      reg_read(REG_COUNTER + 12'(c), value);
      if (int'(value) != gc_baseline[c])
        bench.fail($sformatf("%s: counter %03h reads %0d, expected %0d", what, REG_COUNTER + 12'(c), value,
                             gc_baseline[c]));
    end
    reg_read(REG_COUNTER + 12'(C_GRANTS), value);
    if (int'(value) != final_beats - final_beats_counted)
      bench.fail($sformatf("%s: GRANTS reads %0d, expected %0d", what, value, final_beats - final_beats_counted));
  endtask

  // the walk stopped before episode e, and before the first the map of the episodes written into the
  // shadow, which the core reset keeps
  task automatic gc_stop(int e);
    bit [31:0] value;
    if (gc_core_stop(e)) begin
      @(posedge core_clk);
      #(CORE_LAUNCH_PS);
      rst_core_n = 1'b0;
      bench.cut_open_grants(gc_stop_slot[e] - 1);
      repeat (12)
        @(posedge core_clk);
      #(CORE_LAUNCH_PS);
      rst_core_n = 1'b1;
      final_beats_counted = final_beats;
      bench.purge_cut_grants();
      for (int c = 0; c <= C_OVERFLOW; c++)
        gc_baseline[c] = 0;
      expect_status(32'h0, 32'hFFFF_FFFF, $sformatf("status after the core reset before episode %0d", e));
      if (e == 0)
        program_map(GC_MAP);
      reg_write(REG_SWAP, 32'h1);
    end else begin
      for (int g = 0; g < 4; g++)
        rst_lane_n[g] = 1'b0;
      bench.cut_open_grants(gc_stop_slot[e] - 1);
      #(14 * FCLK_PS);
      for (int g = 0; g < 4; g++)
        rst_lane_n[g] = 1'b1;
      bench.purge_cut_grants();

      // grants that the walk had taken for later slots end as losses over the following cycles
      reg_read(REG_COUNTER + 12'(C_LOSS), value);
      do begin
        gc_baseline[C_LOSS] = int'(value);
        repeat (16)
          @(posedge core_clk);
        reg_read(REG_COUNTER + 12'(C_LOSS), value);
      end while (int'(value) != gc_baseline[C_LOSS]);
      for (int c = 0; c <= C_OVERFLOW; c++) begin
        reg_read(REG_COUNTER + 12'(c), value);
        gc_baseline[c] = int'(value);
      end
      expect_status(32'h0, 32'hF5, $sformatf("status after the group resets before episode %0d", e));
    end
    if ($time + 4 * FCLK_PS + ((gc_offset_ps(e) < 0) ? -gc_offset_ps(e) : 0) >
        gc_earliest_strobe(gc_sync_slot[e]))
      bench.scenario_error($sformatf("the stop before episode %0d ends too late", e));
  endtask

  task automatic gc_episode(int e);
    int n;
    int delivered;
    int expected;
    longint strobe;
    longint placed;
    longint again;
    longint spacing;
    longint lead;
    bit earliest;
    int missing;
    string stop_cause;

    // first gc_sync, its offset after the strobe and its lead over slot 0
    n = gc_first_slot[e];
    strobe = gc_latest_strobe(gc_sync_slot[e]);
    if (strobe != gc_earliest_strobe(gc_sync_slot[e]))
      bench.scenario_error($sformatf("episode %0d: the groups do not share a phase", e));
    gc_pulse_from(strobe + gc_offset_ps(e), placed);
    if (placed != strobe + gc_offset_ps(e))
      bench.fail($sformatf("episode %0d: gc_sync %0d ps after the strobe, planned %0d ps", e, placed - strobe,
                           gc_offset_ps(e)));
    if (gc_earliest_strobe(n) - placed < GC_MIN_LEAD_CYCLES * core_period_ps)
      bench.scenario_error($sformatf("episode %0d: gc_sync less than %0d cycles before slot 0", e,
                                     GC_MIN_LEAD_CYCLES));
    wait_index(0, slots[n].start + 10);
    expect_status(32'hF4, 32'hF5, $sformatf("status in slot 0 of episode %0d", e));

    // gc_sync of the second cycle, at the earliest or the latest time that the rules allow
    earliest = e % 2 == 1;
    if (earliest)
      gc_pulse_from(gc_latest_strobe(n + 1) + GC_MIN_AFTER_CYCLES * core_period_ps, again);
    else begin
      pulse_gc_sync(gc_earliest_strobe(n + 2) - GC_MIN_LEAD_CYCLES * core_period_ps, n + 2);
      again = last_posedge_ps + CORE_LAUNCH_PS - core_period_ps;
    end
    spacing = again - gc_latest_strobe(n + 1);
    lead = gc_earliest_strobe(n + 2) - again;
    if (spacing < GC_MIN_AFTER_CYCLES * core_period_ps || lead < GC_MIN_LEAD_CYCLES * core_period_ps)
      bench.scenario_error($sformatf("episode %0d: second gc_sync %0d ps after slot 1 and %0d ps before slot 0", e,
                                     spacing, lead));

    // every grant of both cycles delivered before the stop
    wait_index(0, slots[n + 3].start + GC_CHECK_WORD);
    delivered = 0;
    expected = 0;
    missing = -1;
    foreach (grants[gi]) begin
      if (grants[gi].slot < n || grants[gi].slot > n + 3)
        continue;
      expected++;
      if (grants[gi].outcome == F_PASS)
        delivered++;
      else if (missing < 0)
        missing = gi;
    end
    if (delivered != expected) begin
      gc_episode_misses++;
      bench.fail($sformatf("episode %0d: %0d of %0d grants not delivered, the first %s", e, expected - delivered,
                           expected, bench.grant_name(missing)));
    end
    stop_cause = "four group resets";
    if (gc_core_stop(e))
      stop_cause = "a core reset";
    $display("episode %0d, walk stopped by %s: gc_sync %0.3f cycles from the strobe and %0.1f before slot 0, %s",
             e, stop_cause, real'(placed - strobe) / real'(core_period_ps),
             real'(gc_earliest_strobe(n) - placed) / real'(core_period_ps),
             $sformatf("the next %0.1f after slot 1 and %0.1f before slot 0; %0d of %0d grants delivered",
                       real'(spacing) / real'(core_period_ps), real'(lead) / real'(core_period_ps), delivered,
                       expected));
    gc_check_counters($sformatf("episode %0d", e));
  endtask

  // the gc_sync of every cycle of the last episode and of the cycles with one group reset, at the
  // earliest and the latest time in turn
  task automatic gc_rearm_syncs();
    int previous;
    int next;
    longint placed;
    for (int c = 0; c < GC_REARM_CYCLES; c++) begin
      previous = (c == 0) ? gc_first_slot[GC_EPISODES - 1] + 3 : gc_rearm_first + 2 * c - 1;
      next = gc_rearm_first + 2 * c;
      if (c % 2 == 0)
        gc_pulse_from(gc_latest_strobe(previous) + GC_MIN_AFTER_CYCLES * core_period_ps, placed);
      else begin
        pulse_gc_sync(gc_earliest_strobe(next) - GC_MIN_LEAD_CYCLES * core_period_ps, next);
        placed = last_posedge_ps + CORE_LAUNCH_PS - core_period_ps;
      end
      if (placed - gc_latest_strobe(previous) < GC_MIN_AFTER_CYCLES * core_period_ps ||
          gc_earliest_strobe(next) - placed < GC_MIN_LEAD_CYCLES * core_period_ps)
        bench.scenario_error($sformatf("gc_sync before slot %0d outside the rules", next));
    end
  endtask

  task automatic gc_rearm_resets();
    int n;
    int last;
    int delivered;
    int expected;
    int optional;
    int optional_sent;
    int missing;
    bit [31:0] value;
    for (int r = 0; r < 4; r++) begin
      n = gc_rearm_first + 4 * r;
      wait_index(0, slots[n].start + GC_REARM_RESET_WORD);
      rst_lane_n[r] = 1'b0;
      #(14 * FCLK_PS);
      rst_lane_n[r] = 1'b1;
      repeat (6)
        @(posedge core_clk);
      expect_status(32'hF4 & ~(32'h10 << r), 32'hF5, $sformatf("status after the reset of group %0d", r));
      reg_read(REG_COUNTER + 12'(C_LOSS), value);
      do begin
        gc_baseline[C_LOSS] = int'(value);
        repeat (16)
          @(posedge core_clk);
        reg_read(REG_COUNTER + 12'(C_LOSS), value);
      end while (int'(value) != gc_baseline[C_LOSS]);
      wait_index(0, slots[n + 2].start + 10);
      expect_status(32'hF4, 32'hF5, $sformatf("status after group %0d rejoined", r));
    end
    last = gc_rearm_first + 2 * GC_REARM_CYCLES - 1;
    wait_index(0, slots[last].start + GC_CHECK_WORD);
    delivered = 0;
    expected = 0;
    optional = 0;
    optional_sent = 0;
    missing = -1;
    foreach (grants[gi]) begin
      if (grants[gi].slot < gc_rearm_first || grants[gi].slot > last)
        continue;
      if (grants[gi].fates == (F_PASS | F_DISCARD)) begin
        optional++;
        optional_sent += grants[gi].outcome == F_PASS;
      end
      if (grants[gi].fates != F_PASS)
        continue;
      expected++;
      if (grants[gi].outcome == F_PASS)
        delivered++;
      else if (missing < 0)
        missing = gi;
    end
    if (delivered != expected)
      bench.fail($sformatf("group resets with the walk running: %0d of %0d grants not delivered, the first %s",
                           expected - delivered, expected, bench.grant_name(missing)));
    $display("group resets with the walk running: %0d of %0d grants delivered, %0d of %0d %s", delivered, expected,
             optional_sent, optional, "in the three slots after a group rejoined");
    gc_check_counters("group resets with the walk running");
  endtask

  // The episodes follow the last cycle of the timed core resets. Once its grant has completed, the
  // counters are read against the values that the timed resets must leave, and the core reset of
  // the first episode stops the walk.
  task automatic control_gc_episodes();
    longint first_strobe;
    longint reference;
    int last;
    if ($time + 4 * FCLK_PS > bench.index_ps(3, slots[phase_step_slot[1]].start))
      bench.fail("phase steps of the gc_sync episodes planned too late");
    first_strobe = bench.strobe_ps(phase_step_slot[0], 3);
    reference = last_posedge_ps;
    for (int e = 0; e < GC_EPISODES; e++)
      phase_target_ps[e + 1] = ((reference + CORE_LAUNCH_PS - gc_offset_ps(e) - first_strobe) % core_period_ps +
                                core_period_ps) % core_period_ps;
    bench.plan_phase_steps();
    last = gc_stop_slot[0] - 1;
    wait_index(0, slots[last].start + GC_FIRST_STOP_WORD);
    foreach (grants[gi])
      if (grants[gi].slot <= last && grants[gi].fates != 0 && grants[gi].outcome == 0 &&
          (grants[gi].fates & (F_DISCARD | F_CUT)) == 0)
        bench.fail($sformatf("%s still open before the first episode", bench.grant_name(gi)));
    gc_check_counters("counters after the timed core resets");
    for (int e = 0; e < GC_EPISODES - 1; e++) begin
      gc_stop(e);
      gc_episode(e);
    end
    gc_stop(GC_EPISODES - 1);
    fork
      begin
        gc_episode(GC_EPISODES - 1);
        gc_rearm_resets();
      end
      gc_rearm_syncs();
    join
    for (int c = 0; c <= C_OVERFLOW; c++)
      expect_counter[c] = gc_baseline[c];
    $display("gc_sync episodes: %0d of %0d delivered every grant", GC_EPISODES - gc_episode_misses, GC_EPISODES);
  endtask

  task automatic prepare_test();
    if (test_name == "registers")
      prepare_registers();
    else
      prepare_common();
  endtask

  task automatic control_test();
    fork
      case (test_name)
        "sync": control_sync();
        "swap": control_swap();
        "reset_core": control_reset_core();
        "reset_lanes": control_reset_lanes();
        "registers": control_registers();
        "ordering": bench.control_discard_wait();
        "short_slots": bench.control_cut_slots();
        "errors": bench.control_held_queues();
        "widths": bench.control_widths();
        "leaf_wait": bench.control_widths();
        default: ;
      endcase
      control_second_map();
      control_polls();
      control_reset_sweep();
      control_fine_sweep();
      control_loss_reads();
    join
    control_done = 1'b1;
  endtask

  // outcome of each reset timed to a one-word grant and its count in LOSS_ERRORS, which takes one
  // for the grant on subcarriers 5 and 9 and one for the one-word grant unless that completed
  task automatic timed_reset_results();
    int gi;
    int counted;
    int expected;
    int outcomes [3];
    string outcome;
    outcomes = '{0, 0, 0};
    foreach (reset_sweep_grant[i]) begin
      gi = reset_sweep_grant[i];
      if (!grants[gi].reset_timed)
        continue;
      case (grants[gi].outcome)
        F_PASS: begin
          outcome = "data beat";
          outcomes[0]++;
        end
        F_LOSE: begin
          outcome = "abort beat";
          outcomes[1]++;
        end
        default: begin
          outcome = "no beat";
          outcomes[2]++;
        end
      endcase
      expected = 1 + (grants[gi].outcome != F_PASS);
      counted = -1;
      foreach (loss_read_slot[j])
        if (loss_read_slot[j] + 1 == grants[gi].slot && j + 1 < loss_read_value.size())
          counted = loss_read_value[j + 1] - loss_read_value[j];
      $display("group reset %0.1f cycles from the header of %s: %s, LOSS_ERRORS +%0d", reset_sweep_offset[i],
               bench.grant_name(gi), outcome, counted);
      if (counted != expected)
        bench.fail($sformatf("LOSS_ERRORS grew by %0d around the reset %0.1f cycles from the header of %s, %s %0d",
                             counted, reset_sweep_offset[i], bench.grant_name(gi), "expected", expected));
    end
    $display("resets timed to one-word grants: data beat %0d, abort beat alone %0d, no beat %0d", outcomes[0],
             outcomes[1], outcomes[2]);
  endtask

  // counters the run expects at its end
  task automatic final_counters();
    int lost;
    int ended;
    int timed;

    // a grant behind a full bank may complete, and counts as a loss when it aborts
    lost = 0;
    foreach (full_bank_grants[i])
      if (grants[full_bank_grants[i]].outcome == F_LOSE)
        lost++;
    expect_counter[C_LOSS] += lost;
    if (full_bank_grants.size() != 0) begin
      $display("full bank: %0d of %0d grants behind it lost", lost, full_bank_grants.size());
      if (lost == 0)
        bench.fail("no grant met the full bank");
      expect_status(32'hF4, 32'hF5, "status after the full bank");
    end
    for (int c = 0; c < 7; c++)
      expect_counter_high[c] = expect_counter[c] + counter_slack[c];
    expect_counter[C_GRANTS] = final_beats - final_beats_counted;
    expect_counter_high[C_GRANTS] = expect_counter[C_GRANTS];
    if (test_name == "reset_lanes") begin
      lost = 0;
      ended = 0;
      timed = 0;
      foreach (grants[gi]) begin
        if (grants[gi].reset_loss)
          continue;
        if (grants[gi].reset_timed) begin
          timed += grants[gi].outcome != F_PASS;
          continue;
        end
        if (grants[gi].outcome == F_LOSE)
          lost++;
        if ((grants[gi].fates & F_LOSE) != 0)
          ended++;
      end
      expect_counter[C_SYNC] = -1;
      expect_counter[C_LOSS] = lost + reset_loss_grants + timed;
      expect_counter_high[C_LOSS] = ended + reset_loss_grants + timed;
      timed_reset_results();
    end
    check_counters("counters at the end of the run");
  endtask

  initial begin : watchdog
    while ($time < watchdog_ps)
      #(watchdog_ps - $time);
    $display("ERROR watchdog expired at %0t ps", $time);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int last;
    longint drain_start;
    bit intact;
    int single;
    int empty;
    void'($value$plusargs("test=%s", test_name));
    for (int s = 0; s < 16; s++) begin
      last_on_sub[s] = 0;
      fault[s] = M_NONE;
      fault_value[s] = 0;
      burst_offset[s] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      expect_counter[c] = 0;
      expect_counter_high[c] = 0;
    end
    if (!bench.build_test()) begin
      $display("ERROR unknown test '%s'", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    bench.finalize();
    bench.render();
    if (measure_latency)
      bench.check_slot_spacing();
    $display("test %s: %0d slots, %0d grants, %0d bursts, %0d lane cycles", test_name, slots.size(), grants.size(),
             bursts.size(), content_length);
    if (scenario_errors != 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    // resets at start
    repeat (8)
      @(posedge core_clk);
    watch_outputs = 1'b1;
    repeat (8)
      @(posedge core_clk);
    #(CORE_LAUNCH_PS);
    for (int g = 0; g < 4; g++)
      rst_lane_n[g] = 1'b1;
    repeat (2)
      @(posedge core_clk);
    #(CORE_LAUNCH_PS);
    rst_core_n = 1'b1;
    repeat (4)
      @(posedge core_clk);

    prepare_test();
    start_lanes();
    watchdog_ps = bench.index_ps(0, content_length) + 40_000_000;
    fork
      run_gc_sync();
      control_test();
    join_none

    // drain
    last = bench.last_processed_slot();
    wait_until(bench.slot_end_ps(last));
    drain_start = core_cycle;
    while (bench.open_grants() != 0 && core_cycle - drain_start < DRAIN_LIMIT_CYCLES)
      repeat (50)
        @(posedge core_clk);
    repeat (200)
      @(posedge core_clk);
    wait (control_done);
    bench.final_scoreboard();
    bench.empty_fifo_checks();
    if (phase_steps_used > 1)
      bench.count_empty_headers();
    final_counters();
    if (test_name == "shared")
      bench.compare_with_model();
    finished = 1'b1;

    $display("beats %0d (aborts %0d), finals %0d, grants %0d", data_beats + abort_beats, abort_beats, final_beats,
             grants.size());
    intact = errors == 0;
    if (measure_latency && latency_slots == 0)
      bench.fail("no slot gave a latency figure");
    if (measure_latency && latency_slots != 0) begin
      if (phase_steps_used > 1)
        for (int p = 0; p < PHASE_STEPS; p++) begin
          $display("phase step %0d (fclk %0d ps later): long %0.2f, short one word %0.2f, %s %0.2f, %s %0.2f cycles", p,
                   longint'(p) * core_period_ps / PHASE_STEPS, step_worst[p][L_LONG], step_worst[p][L_ONE_WORD],
                   "short mixed", step_worst[p][L_MIXED], "short wide", step_worst[p][L_WIDE]);
          $display("phase step %0d: %s long %0d of %0d, one word %0d of %0d, mixed %0d of %0d", p,
                   "single-subcarrier headers after the previous grant's final beat:", empty_headers[p][L_LONG],
                   single_headers[p][L_LONG], empty_headers[p][L_ONE_WORD], single_headers[p][L_ONE_WORD],
                   empty_headers[p][L_MIXED], single_headers[p][L_MIXED]);
          for (int kind = 0; kind < LATENCY_KINDS; kind++)
            if (step_slots[p][kind] == 0)
              bench.fail($sformatf("phase step %0d measured no slot of kind %0d", p, kind));
        end
      $display("latency measured on %0d slots, worst %0.2f cycles in slot %0d", latency_slots, worst_latency,
               worst_slot);
      $display("FIGURE latency_cycles %0.2f", worst_latency);
      if (phase_steps_used > 1)
        $display("FIGURE short_grant_latency_cycles %0.2f", worst_short_latency);
      if (worst_latency > LATENCY_LIMIT)
        bench.fail($sformatf("latency %0.2f cycles above %0.1f", worst_latency, LATENCY_LIMIT));
      if (phase_steps_used > PHASE_STEPS) begin
        for (int p = PHASE_STEPS; p < ALL_STEPS; p++)
          $display("sweep step %0d (groups together, fclk %0d ps later): one word %0.2f cycles", p - PHASE_STEPS,
                     phase_target_ps[p], step_worst[p][L_ONE_WORD]);
        if (sweep_slots_measured != SWEEP_STEPS)
          bench.fail($sformatf("phase sweep measured %0d of %0d slots", sweep_slots_measured, SWEEP_STEPS));
        $display("phase sweep of one-word slots: worst %0.2f cycles at the ports at step %0d (%0.2f at the pins)",
                 worst_sweep_latency, worst_sweep_step - PHASE_STEPS, worst_sweep_latency + 0.49);
        $display("FIGURE one_word_sweep_latency_cycles %0.2f", worst_sweep_latency);
        if (worst_sweep_latency > PORT_LATENCY_LIMIT)
          bench.fail($sformatf("one-word slots %0.2f cycles at the ports, above %0.2f", worst_sweep_latency,
                               PORT_LATENCY_LIMIT));
        for (int p = FINE_FIRST; p < ALL_STEPS; p++)
          $display("fine step %0d (groups together, fclk %0d ps later): one word %0.3f cycles", p - FINE_FIRST,
                   phase_target_ps[p], step_worst[p][L_ONE_WORD]);
        if (fine_slots_measured != FINE_STEPS)
          bench.fail($sformatf("fine sweep measured %0d of %0d slots", fine_slots_measured, FINE_STEPS));
        $display("fine sweep of one-word slots: worst %0.3f cycles at the ports at fclk %0d ps (%0.3f %s %0d to %0d ps",
                 worst_fine_latency, worst_fine_step >= 0 ? phase_target_ps[worst_fine_step] : -1,
                 worst_fine_latency + 0.49, "at the pins), 1 ps steps from", phase_target_ps[FINE_FIRST],
                 phase_target_ps[ALL_STEPS - 1]);
        if (worst_fine_latency > PORT_LATENCY_LIMIT)
          bench.fail($sformatf("one-word slots of the fine sweep %0.3f cycles at the ports, above %0.2f",
                               worst_fine_latency, PORT_LATENCY_LIMIT));
        single = 0;
        empty = 0;
        for (int p = PHASE_STEPS; p < ALL_STEPS; p++) begin
          single += single_headers[p][L_ONE_WORD];
          empty += empty_headers[p][L_ONE_WORD];
        end
        $display("sweeps: single-subcarrier headers after the previous grant's final beat: %0d of %0d", empty, single);
      end
    end
    bench.check_final_beats_cycles();
    if (test_name == "workload")
      $display("FIGURE sustained_gbps %0.2f", intact
               ? real'(measured_bits) / real'(longint'(measure_to - measure_from) * FCLK_PS) * 1000.0 : 0.0);
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
