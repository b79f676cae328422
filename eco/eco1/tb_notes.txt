Release 1.1 testbench patch: meter profile read
================================================

eco/eco1/tb.patch applies with `patch -p1` from the checkout root, on top of
eco/eco1/rtl.patch, to a copy of tb/. It changes tb/cmr_tb_pkg.sv,
tb/hogfish_cmr_tb.sv, tb/cmr_clock_gating_tb.sv and tb/README.rst. The bench
keeps its twelve runs and the extra ones; the read checks sit inside existing
runs. The lane clock gating bench sends reads of its own.

Reference model (tb/hogfish_cmr_tb.sv, check_response_header and
check_response_data)
  Opcode 8 is a known opcode. A done read must carry, in the header result,
  [40] aware, [39:20] CBS and [19:0] PBS of the profile that the model holds
  for that meter lane and meter when the answer arrives, with last low, then
  a second word {16'd0, CIR, PIR} with last high. Busy is accepted only where
  the meter lane was loaded in 256 consecutive cycles (the rule the bench
  already used for profile writes), and must be one word with a zero result.
  A read of two or more words must be error with opcode 8 and a zero result.
  Opcodes 0 and 9 to 15 stay errors with opcode 0. The model changes no
  profile and no meter state for a read, so every later color shows a read
  that wrote something.

Package (tb/cmr_tb_pkg.sv)
  OP_PROFILE_READ, profile_read_word, profile_read_result,
  profile_read_data, traffic::send_profile_read and
  traffic::random_bits_profile (random bits in every profile field).

Where each required case is checked

  Case                                   Run and phase
  1 read after reset, all zero           config (start), reset_core, reset_all,
                                         four_state (phase 2), mbist (after the
                                         memory tests)
  2 write then read, both lanes,         config: meter 7 all ones, aware in lane
    random and extreme profiles          0 and color-blind in lane 1; meters 0,
                                         100 and 127 random bits; all read again
                                         in reverse order
  3 read right after its write           config (each write is followed at once
                                         by its read in the request queue)
  4 read beside packets of its lane      config: meter 30 packets in five cycles
    in some cycles                       of seven, 24 reads of meters 30 and 31,
                                         all done; busy: meter lane 0 in bursts
                                         of 1, 3, 16 and 255 packets with one
                                         idle cycle, 4 reads each, all done;
                                         meter_same and config traffic phase
  5 read under load for over 256         busy: read in loaded lane 0 is busy
    cycles                               (one word, result 0), the next request
                                         is done, two reads in idle lane 1 are
                                         done; then the same with lane 1 loaded
                                         and lane 0 idle
  6 read after reset with every table    config (start, before any table write;
    disabled                             profiles are written and read there);
                                         gating bench (first requests after
                                         reset)
  7 write A, write B, read A, packets    config: meters 20 (open profile, every
    on A                                 packet green) and 21 (tight, every
                                         packet red), 40 packets of meter 20 in
                                         both lanes
  8 core reset in mid read               reset_core: case 4 now also has two
                                         reads waiting for a slot at the reset;
                                         new case 5 resets between a read's
                                         header and its held second word; both
                                         state checks fail the run if the read
                                         is not where the case needs it
  9 errors                               config: opcodes 0 and 9 to 15 (error,
                                         opcode 0), reads of two and three words
                                         (error, opcode 8), eight reads with
                                         random unnamed bits, bit 51 among them
                                         (done). The 1.0 check that expected
                                         opcode 8 to be an error is removed.
  10 read changes no meter state         config: meter 30 phase (the profile
                                         drains the committed bucket, so a
                                         change of Tc, Tp or last changes
                                         colors; idle cycles carry meter 30 and
                                         a random length with pkt_valid low);
                                         meter_same
  11 read opens no lane clock gate       gating bench (make check-gating
                                         RELEASE=1.1): a read in each meter
                                         lane after reset, in the idle phase
                                         of each table map and in 20 single
                                         maps; no unmapped, idle lane may get
                                         a gated edge while the reads are in
                                         flight, mapped lanes get every edge,
                                         and all 50 answers must be done with
                                         the profile written (meters 10 to 13
                                         and 100 to 103) or zero

The vectors run reads tests/cases/vectors_eco1 instead of
tests/cases/vectors. The path is relative to the folder that the bench runs
in, so a copy that runs tb/run_bench.sh must hold tests/cases/vectors_eco1.
The reset_core watchdog rises from 12,000 to 14,000 cycles.

What was run (build/eco1_tb_h)
  A copy of rtl/, tb/, tests/, model/ and design.json, with
  tools/bench_simulator.sh and tools/four_state.sh, then rtl.patch
  (md5 b727fae9b1765a2b5bde3d2cb43fa365) and tb.patch, then
  tb/run_bench.sh, tb/run_bench.sh simulator with the runs that hold reads,
  and tools/four_state.sh. The vectors are tests/cases/vectors_eco1 as they
  stood at 01:00.

Verilator, whole bench, patched RTL: 16 passed, 0 failed, runs 2.9 s
(119.3 s with the builds). Release 1.0 bench on release 1.0 RTL for
comparison: runs 1.9 s.

  Run          s     cycles 1.0  cycles 1.1  reads with data  busy reads
  workload     0.1        3,871       3,871                0           0
  virus        0.1        1,960       1,960                0           0
  reset_core   0.2        7,789      10,646              118           0
  reset_time   0.1        2,817       2,817                0           0
  reset_tap    0.2        8,636       8,636                0           0
  reset_all    0.3       16,588      18,200              256           0
  mbist        0.8       49,673      50,149               72           0
  remap        0.1        2,300       2,300                0           0
  busy         0.1        3,674       5,228               19           2
  meter_same   0.0        1,311       1,311               22           0
  config       0.5       24,776      25,688               87           0
  vectors      0.2        6,926       7,933              153           0
  saturation   0.4       22,314      22,314                0           0
  four_state   0.1        4,880       5,230               32           0
  refill       0.0          533         533                -           -
  random       0.0        3,362       3,362                -           -

The vectors run's cycle count follows the new vector set, not the bench.

Simulator, runs with read checks (reset_core, reset_all, mbist, busy,
meter_same, config, vectors, four_state): 8 passed, 0 failed, 6.6 s from the
four-state start (mbist 1.8 s, reset_core 1.0 s, reset_all 1.0 s, config
1.0 s, vectors 0.6 s, four_state 0.6 s, busy 0.3 s, meter_same 0.2 s). Also 8
of 8 with BENCH_START=zero, random:7 and random:23. tools/four_state.sh:
FOUR-STATE PASS, no unknown control output, 0 of 454 and 0 of 696 response
words unknown (tb/README.rst carries these counts).

The release 1.0 bench on the patched RTL fails only config, at the opcode 8
message that it expects to be an error:
  ERROR cycle 401 (284954500): response header 8330000000000000: opcode 8
  tag 51, expected opcode 0 tag 51 (request 8333bd40f777e14b)

RTL findings: none. Every read check passes on rtl.patch.

Mutants (scratch copies of the patched RTL under build/eco1_tb_h/mutants,
every top-level run, Verilator)

  Mutant         Change                                  Runs that fail
  write_enable   profile_write also on profile_read_take reset_core reset_all
                 (cmr_meter_lane)                        mbist busy meter_same
                                                         config vectors
                                                         four_state
  header_bits    header result from CIR[19:0], PIR[19:0] reset_core mbist busy
                 (cmr_config_request)                    meter_same config
                                                         vectors four_state
  lane_select    read data always from meter lane 0      mbist busy meter_same
                 (cmr_config_request)                    config vectors
                                                         four_state
  lane_offer     meter lane 0 offered every read         busy config
                 (cmr_config_request)
  m1_busy        read taken while a packet is in M1      reset_core busy
                 (~m1_valid dropped, cmr_meter_lane)     meter_same config
  read_marks     a taken read goes down the meter        reset_core reset_all
                 pipeline as a packet (m2_valid,         mbist busy meter_same
                 m2_index, cmr_meter_lane)               config

First failing check of each (config):
  write_enable  profile read of meter 7 in lane 0: header result
                000000000000, expected 01ffffffffff. With the error limit
                lifted, every packet of meter 20 in case 7 also came out red
                where the model expects green (41 color errors).
  header_bits   profile read of meter 0 in lane 0: header result
                01b74f90c04b, expected 015928da9857
  lane_select   profile read of meter 7 in lane 1: header result
                01ffffffffff, expected 00ffffffffff
  lane_offer    busy: "profile read in meter lane 1, loaded: status 0,
                expected 1"; config: wrong data for a read of lane 1
  m1_busy       profile read of meter 31 in lane 1 (case 4): header result
                01007d000fa0, expected 018cb6c3f435; busy: "profile read in a
                loaded meter lane: status 0, expected 1"
  read_marks    colors of meter 30 packets (case 10), first at packet tag 100

Weaknesses and what stays unchecked
  - "A read takes no slot while test_active is high" is not checked. The
    model cannot say at which edge the memory test starts to ignore
    packets, so no run keeps a meter lane loaded up to the start of a test
    with a read waiting. A read that is taken during the test is not seen.
  - The gating bench reads only while no packet carries a meter, so every
    read is taken at the first edge of its offer. A read that waits for a
    loaded meter lane, or is answered busy, is not seen against the gates,
    nor is a read while the gated lanes take traffic or a counter access.
  - A lane whose gate is stuck open also fails the in-flight windows with
    the read message, after the ordinary "is unmapped but got" message of
    the windows before them.
  - The gating bench's profile writes sit in windows that are not judged,
    so that a profile write opens no lane gate is still not checked.
  - lane_offer is caught only by busy (the lane 1 load added for it) and by
    one read in config's traffic phase; config's own read phases send
    packets to both meter lanes in the same cycles.
  - Case 10 sees a change of Tc, Tp or last only where it changes a color;
    a read that marked its meter with zero bytes would change nothing
    visible (nor anything functional).
  - The bursts of 255 packets need done for every read, which is stricter
    than any 1.0 check of profile writes.
  - An error answer is checked for a zero result only for opcode 8, as
    before for the other opcodes.
  - The Results, Coverage and Mutants sections of tb/README.rst still give
    the release 1.0 figures: the sign-off bench, coverage and mutant checks
    were not run on the patched bench. The config cycle count in the README
    (25,688) is Verilator's; the simulator's random stream gives 25,710.
  - The added cycles (about 7,400 over the twelve runs, besides the new
    vectors) lengthen the gate-level runs of sign-off; that was not
    measured.

Gating bench (build/eco1/src, make eco1-src then make check-gating
RELEASE=1.1, the simulator from the four-state start)
  GATING PASS: 569 windows and 48 accesses checked over 13610 clk edges
  profile reads: 50 answers checked, 25 windows with reads in flight
  0.8 s. Also with random seeds 3 and 11. Release 1.0 (make check-gating)
  is unchanged: 494 windows, 48 accesses, 12746 edges, 0.4 s.

  tests/cases/gating/profile_read_opens_lane5.patch, applied with
  patch -p1 to a copy of build/eco1/src, ORs the read offer of either meter
  lane (|profile_read_valid in hogfish_cmr) into lane_busy of counter lane
  5, which feeds only that lane's gate enable. The patched bench fails in
  the 22 read windows where lane 5 is unmapped:
    ERROR edge 202: after reset, tables disabled, reads in flight:
    unmapped, idle lane 5 got 2 gated clock edges while profile reads
    were in flight
    GATING FAIL: 22 errors, 569 windows and 48 accesses checked
  The release 1.0 gating bench passes on the same RTL. The five planted
  gating faults of signoff/hogfish_cmr_eco1.toml, each applied with
  rtl.patch and tb.patch, still fail with their own first messages.

Make targets wanted (recipes do not name a tool; the simulator hooks are
read from the copy's tools/bench_simulator.sh)

ECO1_BENCH := build/eco1_bench

eco1-bench:
	rm -rf $(ECO1_BENCH)/src && mkdir -p $(ECO1_BENCH)/src/tools
	cp -r rtl tb tests model design.json $(ECO1_BENCH)/src/
	cp tools/bench_simulator.sh $(ECO1_BENCH)/src/tools/
	cd $(ECO1_BENCH)/src && patch -p1 -s < $(CURDIR)/eco/eco1/rtl.patch && patch -p1 -s < $(CURDIR)/eco/eco1/tb.patch
	cd $(ECO1_BENCH)/src && BENCH_BUILD=$(CURDIR)/$(ECO1_BENCH) tb/run_bench.sh

eco1-bench-simulator: eco1-bench
	cd $(ECO1_BENCH)/src && BENCH_BUILD=$(CURDIR)/$(ECO1_BENCH) tb/run_bench.sh simulator reset_core reset_all mbist busy meter_same config vectors four_state
