Thirteenth pass: the set-aside that empties the FIFO, the urgent order, and one grant a leaf in a slot
====================================================================================================

This record follows ``runs/twelfth_pass.rst``. It covers two mends of the RTL with their tests,
the traffic rule that a leaf has at most one grant in a slot, and the layout of the mended RTL.
Every run used the thread count named in its row of ``runs/runs.csv``.

A set-aside that empties the descriptor FIFO
--------------------------------------------

Cause. ``present_following``, the next value of a queue's ``head_present``, was formed as
``descriptor_count - pop + push != 0``. It left out the set-aside (``park``), the release into an
empty FIFO and a parked grant that takes the place of a retiring head, which the descriptor count
itself takes through ``push_slot``. After the set-aside of the only descriptor the head therefore
stayed present for one cycle. In that cycle entry 0 holds the incoming descriptor, and the
writer's position holds what the set-aside's reload took from the delineator's descriptor inputs in
the cycle before, when the next header was still under its check. A single grant whose header
passed in that cycle, with its first payload word arriving at once, had that word written at the
stale position, and its later words one lane early.

Mend. ``present_following = ~reset & (push_slot + push != 0)``, the next descriptor count (commit
c83704c). No register is added. Every other use of the descriptor count was read: the registers
whose next value depends on it take ``push_slot``, ``park``, ``take_at_pop``, ``exchange`` or
``from_park``, and the rest test the current count, so the cause stands nowhere else. A scratch
monitor bound to all 16 queues, not kept, compared ``head_present`` with a non-zero count, and the
drop and eligibility flags with the grant table's vectors, in every cycle of the twelve runs: no
mismatch with the mend, mismatches in the widths, errors and ordering runs without it.

Test. The widths run's eighth map (64 cycles of four slots) gives leaf 1 a grant on subcarrier 0
and a later grant on subcarriers 4 and 8 that waits for it, then leaf 2 on subcarrier 8 and later
on subcarrier 4, which is set aside as soon as it heads its queue, and then a single grant of leaf
3 on subcarrier 4 with eight lengths (``p`` of 15, 9, 15, 14, 0, 2, 7 and 7), its header swept
over four words and sixteen phases. In 7 of the 64 cycles the push and the first word come in the
cycle right after the set-aside. On the RTL before the mend (6b6a4f8, and 5e9d753 with only that
line taken back) the run fails with 922 errors (6,906 in the merged widths run): leaf 3's 17-word
grant sends its first word in lane 4 of a beat that must hold lane 15 alone. With the mend it
passes. The map breaks the rule of one grant a leaf in a slot (below); the fault itself needs only
a set-aside, which traffic within the rules also meets (a leaf's grant that waits for its grant of
the previous slot).

Grants whose rows refill behind their own beat
----------------------------------------------

Cause. A row of lane buffers holds one beat of its grant; the words that arrive while that beat
waits reach the row only after it has left. A row of a grant whose ``k`` is a multiple of 4 writes
one word a cycle, and the two subcarriers of a bank share one read port. The output sent the
oldest complete beat first, so when the beats of many older single grants completed together (12
to 14 in a run, every 16 words), such a younger grant sent only in the gaps between the runs and
fell further behind in each.

Mend. Each queue reports ``row_urgent`` when its head has at least the row's share of a beat
stored (16 words over ``k``, rounded up to a power of two) in its prefetch register, bank half and
staging buffer, a compare of the head's stored count. The output makes a grant urgent when any of
its rows is, and its registered pair order puts urgent grants first, each class in age order, with
the abort beat in age order among the grants that are not urgent (commit 5e9d753): sixteen more
registers and the order terms, all a cycle ahead of the arbitration.

Test. The widths run's ninth map (32 cycles of three slots, the groups on one phase moved by a
thirty-second of a core period each cycle): fourteen 592-word singles and leaf 20 with 1,152 words
on subcarriers 12 and 13 (bank 6), in odd cycles with one of its two bursts ending a word early;
twelve 48-word singles and leaf 20 with 192 words on subcarriers 12 to 15; eight 96-word singles and
leaf 20 with 768 words on subcarriers 8 to 15. Before the mend (RTL of c83704c): 17.65, 85.94,
23.68 and 21.65 cycles at worst at the ports, the last three above 19.51 in every cycle, 80 errors.
After it: 17.65, 17.62, 15.68 and 11.65 cycles, a pass. The first slot kind without the skew reads
the same before and after: no phase of it failed from a clean start in a scratch sweep of 256
steps, and it failed only with the one-word skew, where the subcarrier that is a word ahead holds
one bank entry more, takes the shared read port first and fills its partner's row a cycle later.
A scratch probe of 512 slots of twelve singles and two grants on two subcarriers at random places,
all ending within one lane word, read at most 16.68 cycles before and after the mend.

One grant a leaf in a slot
--------------------------

Two grants of one leaf in a slot cannot meet the latency limit with any hardware (the design
review, R18): the later grant's beats follow the earlier grant's final beat. The documents now make
one grant a leaf in a slot a traffic rule that the scheduler keeps, and state what the block does
with a slot that breaks it: the slot is carried in order, without the latency limit for it and for
the slots after it on the later grant's subcarriers. A later single-subcarrier grant is set aside
as before. A later grant on several subcarriers, a second waiting head on a subcarrier, and a grant
on several subcarriers behind a set-aside grant keep their place, so the following slots' grants
there wait or are lost at a full queue or descriptor FIFO. Since the walk hands out grant numbers
in walk order, a later grant that waits long can also stop the walk while most numbers are free,
and the slots that the walk reaches late go ungranted (``MAP_ERRORS``). The bench's runs that carry
several grants of a leaf in a slot stay as they are, with the bounds that the bench notes give
them. No run of the bench drives the walk's wait for a grant number; the statement rests on the
grant table's allocation in walk order (the specification, Grant table).

The interface's order rule for a lost previous grant on a subcarrier now reads as the block
behaves: the next grant's data beats wait until the lost grant has dropped its words, and its abort
beat, which follows its leaf's earlier grants, can come after them.

Mutant check
------------

With the urgent order, a new survivor appeared in ``function-21``: bank 7's ``read_priority``
stuck at 1, so that the read port's tie-break always serves subcarrier 15. Before the order the
widths run caught it, since slot A of the fifth map then missed 19.51 cycles. A scratch search of
about 2,500 slots that keep the traffic rules found no latency bound, loss or wrong word that it
breaks: the stuck tie-break delays some beats of a grant on both subcarriers of the bank by one
cycle, and such a grant is urgent once it falls behind. It does break the documented spacing of
that grant's beats (the interface, Order: a beat whose words were stored when the earlier beat left
follows it within 6 cycles, unless other grants' beats hold it back). The widths run's fifth map now
checks that spacing for the grant of slot A in every bank: 16 beats a bank at 6 cycles on the RTL,
and 12 to 15 of 16 at 7 cycles with the tie-break stuck in any one bank (scratch copies: stuck on
the second queue in each of banks 0 to 7, and on the first queue in banks 0 and 7), which fails the
run. ``function-22`` passes with 28 of 30 and 17 of
20 mutants caught; the survivors are 11, 14, 93, 95 and 105, as in ``function-20``.

Layout of the mended RTL
------------------------

The flow of commit dd123c9 ran on the RTL of 5e9d753 from a clean build folder at twelve threads
(``make -f flow/flow.mk final FLOW_CORES=12 PLACE_REPAIR_ITERATIONS=600``), the settings of
``final-9``.

- ``synth-32``: 197,851 cells and 28,738 um2 (``synth-31``: 197,237 and 28,710), so the two mends
  add about 600 cells.
- ``place-18``: -174.4 ps after the SLVT swap and -83.7 ps (TNS -13.4 ns) after the placement
  repair (``place-17``: -73.4 ps), into the output's beat registers; 76.0% of the frozen core.
- ``cts-18``: -84.2 ps (TNS -23.2 ns) after the tree stage's repairs (``cts-17``: -99.4 ps), hold
  +7.4 ps at FF.
- ``grt-20``: no overflow, 2,073,050 um of wire, -97.7 ps before the repair and -64.3 ps after the
  SLVT swap (25.4%). The setup repair then stalled at its own -64.2 ps for 1,146 iterations (171
  buffers, 379 resizes), and the legalization and the incremental global route of the nets it
  changed left -95.5 ps; -95.6 ps (TNS -17.3 ns) at SS and hold +10.0 ps at FF at the end of the
  stage, no slew or capacitance violation. On ``grt-19`` the same repair had gained 8 ps. The
  paths that the legalization and the reroute slowed were not read.
- ``final-10``: the detailed route left no violation after eight iterations (93,540 after the
  first; 64 minutes, 32.2 GB at its peak). The flow's final report on the extraction reads setup
  -114.9 ps at SS (TNS -26.4 ns), led by ``u_output.beat[0][7]`` and the sending flags of row 5
  (the cut-through cycle), and hold +2.0 ps at FF and +27.9 ps at SS; ``final-9`` read -74.0 ps,
  led by the client data outputs. The flow's drop analysis at SS reads 6.24 mV on VDD and 5.94 mV
  on VSS. The whole flow took 248 minutes at twelve threads.

The layout is the first of the RTL with both mends, and sign-off has not run on it: ``make
signoff SIGNOFF_BUILD=0`` takes about 2 hours 10 minutes at ten threads, which did not fit after the
flow. Its setup is 41 ps worse than ``final-9``'s in the flow's own report, and the global route
stage's repair is where the two runs part; the paths were not read, and no ECO has run on it.

The worst path of ``final-10`` at SS (an OpenROAD timing run of its own on the final database and its
SPEF, whose path report is quoted below) runs from lane group 2's read select
(``g_group[2].u_read.read_select[3]``) through the read side's word select and the arriving-word
offer into the arbitration and ``u_output.beat[0][7]``: 964 ps from the launching clock pin against
849 ps allowed. 113 ps of it are six buffers in series (``rebuffer`` and ``place`` cells of the
repairs) between an OR3 and the NOR2 that follows it, with fanouts of one to three; a chain that
long on one net is the first thing for an ECO on this database to take out.

The path as that run printed it, clock network expansions left out::

   Startpoint: g_group[2].u_read.read_select[3]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_output.beat[0][7]$_SDFFCE_PN0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   Corner: slow
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock core_clk (rise edge)
                   25.7    1.6  362.2 ^ g_group[2].u_read.read_select[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
        2    2.3   34.3   57.1  419.3 v g_group[2].u_read.read_select[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
        2    3.6   12.1   23.5  442.8 v place83053/Y (BUFx6f_ASAP7_75t_SL)
       69   52.6   22.8   21.0  463.9 v place83051/Y (BUFx12f_ASAP7_75t_SL)
        2    2.3   27.3  108.0  571.9 v _190019_/Y (OA211x2_ASAP7_75t_SL)
        1    7.5   37.4   38.5  610.4 v _190031_/Y (OR2x2_ASAP7_75t_SL)
        4    9.0   20.4   30.8  641.2 v place70321/Y (BUFx6f_ASAP7_75t_SL)
        7    8.7   27.3   40.2  681.5 v _190035_/Y (AND2x4_ASAP7_75t_L)
        1    1.3   14.4   22.8  704.3 v _256094_/Y (AND3x1_ASAP7_75t_SL)
        4    6.3   15.0   19.8  724.1 v place64554/Y (BUFx6f_ASAP7_75t_SL)
        2    1.0   22.7   50.4  774.5 v _323152_/Y (OR3x1_ASAP7_75t_R)
        1    0.6   18.2   38.8  813.3 v _323156_/Y (OA211x2_ASAP7_75t_SL)
        1    0.6   17.8   35.6  848.9 v _323157_/Y (OA211x2_ASAP7_75t_SL)
        2    1.6   16.4   21.8  870.7 v _323158_/Y (AND4x1_ASAP7_75t_SL)
        1    0.7   12.6    9.6  880.3 ^ _323159_/Y (INVx1_ASAP7_75t_SL)
        2    5.3   32.4   25.7  905.9 ^ _323201_/Y (OR3x2_ASAP7_75t_SL)
        2    4.3   13.8   23.2  929.1 ^ rebuffer86373/Y (BUFx6f_ASAP7_75t_SL)
        3    5.9   11.6   17.3  946.5 ^ rebuffer86389/Y (BUFx12f_ASAP7_75t_SL)
        1    1.3    8.2   20.6  967.1 ^ rebuffer88896/Y (BUFx6f_ASAP7_75t_L)
        3    2.4    9.0   14.8  981.8 ^ place51787/Y (BUFx6f_ASAP7_75t_SL)
        1    1.3   13.1   21.1 1002.9 ^ rebuffer88915/Y (BUFx2_ASAP7_75t_L)
        1    2.2    9.0   15.7 1018.6 ^ rebuffer86342/Y (BUFx6f_ASAP7_75t_SL)
        2    1.2   28.0    9.6 1028.2 v _324987_/Y (NOR2x2_ASAP7_75t_SL)
        1    0.6   12.6   23.0 1051.2 v _330736_/Y (AO21x1_ASAP7_75t_SL)
        1    1.7   27.7   48.8 1100.0 v _330737_/Y (OR5x1_ASAP7_75t_SL)
        2   19.4   73.6   79.7 1179.7 v _330738_/Y (OR3x4_ASAP7_75t_L)
        5   19.7   28.6   44.3 1224.0 v place49291/Y (BUFx10_ASAP7_75t_SL)
        1    1.0   18.5   55.8 1279.8 v _335754_/Y (OR3x1_ASAP7_75t_SL)
        1    0.5   11.5   28.0 1307.9 ^ _335755_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.7   11.9   18.2 1326.0 ^ _335756_/Y (AND2x2_ASAP7_75t_SL)
                   11.9    0.1 1326.1 ^ u_output.beat[0][7]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                               1326.1   data arrival time
                         941.0  941.0   clock core_clk (rise edge)
                   21.3    0.7 1244.3 ^ u_output.beat[0][7]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                         -30.0 1214.3   clock uncertainty
                          19.6 1233.9   clock reconvergence pessimism
                         -22.7 1211.2   library setup time
                               1211.2   data required time
   -------------------------------------------------------------------------
                               1211.2   data required time
                               -1326.1   data arrival time
   -------------------------------------------------------------------------
                               -114.9   slack (VIOLATED)

Test command
------------

``.ci/run`` passed on a clean work tree of commit 2da2ac8 with an empty HOME in 50 minutes, after
``final-10`` had ended (``ci-22``): the model test, the four-state check and its self-test, the
function items as in ``function-22``, synthesis and placement, the floorplan check (76.0%, reported
as the miss listed in ``signoff/pending``) and its test, the early sign-off run, and the scan shift
through all 16 chains with its self-test. The later commits change documents and records only.
