Release 1.1 RTL patch: meter profile read (opcode 8)

rtl.patch applies with `patch -p1` from the checkout root to the committed
rtl/ of release 1.0. It changes three files and adds no module, no clock gate
and no port of hogfish_cmr. Every existing name is kept.


Data path

At the take edge the meter lane enables its rates and bursts memories with
the write enable low, at profile_index. The M3 profile registers load the read
data at the next edge, and the parser copies them one edge later: CIR and PIR
into result_q[47:0] (the second response word), and aware, CBS and PBS into
the new header_result_q, which is ORed into the header's result field.

  edge T     read taken (m1_valid low), memories read, read_taken_q set
  edge T+1   m3_cir, m3_pir, m3_cbs, m3_pbs, m3_aware hold the profile;
             state OFFER -> WAIT
  edge T+2   result_q[47:0] and header_result_q loaded, has_data_q set;
             state WAIT -> RESPOND

No packet of that lane can be in M2 in the cycle after T, because none was in
M1 at T, so the M3 registers load the read's data at T+1. A packet that enters
M1 in the cycle after T reads the memories at T+1, which changes their output
only after the M3 registers have sampled it.


Hunks

rtl/cmr_meter_lane.sv
  1. Ports: profile_read_valid (in), profile_read_take (out), and the M3
     profile outputs profile_read_aware, profile_read_cir[23:0],
     profile_read_pir[23:0], profile_read_cbs[19:0], profile_read_pbs[19:0].
  2. profile_read_take = profile_read_valid & ~m1_valid & ~rst & ~test_active,
     the same terms as profile_take.
  3. profile_enable gains "| profile_read_take". profile_write (the write
     enable), profile_address and the write data are unchanged. The address
     is already profile_index whenever m1_valid and rst are low.
  4. The five new outputs are wires from m3_aware, m3_cir, m3_pir, m3_cbs and
     m3_pbs. No M3 register changes. The registers only gain fan-out.

rtl/cmr_config_request.sv
  1. Ports: profile_read_valid[1:0] (out), profile_read_take[1:0] (in), and
     the two lanes' M3 profiles, packed with lane m at [W*m +: W]:
     profile_read_aware[1:0], profile_read_cir[47:0], profile_read_pir[47:0],
     profile_read_cbs[39:0], profile_read_pbs[39:0].
  2. Decode: profile_read = (opcode == 8), and opcode_known also accepts 8.
     length_ok already asks one word of every opcode but 3, so a read of two
     or more words is an error with opcode 8. Opcodes 0 and 9 to 15 stay
     unknown (error, opcode field 0).
  3. Offer: a new read_offer_q, set at DECODE for a read without error and
     cleared by the read take or by offer_last (the shared 256-cycle
     offer_count_q). profile_read_valid[m] = read_offer_q and the meter lane
     bit (select_q[0], request bit 48). read_taken = |profile_read_take,
     registered in the new read_taken_q. The existing taken, taken_q,
     counter_offer_q and profile_offer_q are left alone, so their logic does
     not change.
  4. Mux: read_aware, read_cir, read_pir, read_cbs, read_pbs select the
     lane's profile by select_q[0].
  5. offer_ended also waits for read_offer_q to fall. The OFFER branch that
     loads result_q with the lane data keeps the release's test
     (access_offer_ended, without read_offer_q), because a read's offer never
     meets a counter read. With offer_ended there, the next-state logic of
     all 64 result_q bits changed in states that no run reaches, and the
     sign-off equivalence of the ECO netlist with the patched synthesis
     failed on them.
  6. State: DECODE goes to OFFER for a read; OFFER goes to WAIT when
     read_taken_q is set; WAIT leaves after one cycle for a read.
  7. Results: DECODE clears header_result_q. The busy status also needs
     read_taken_q low. In WAIT a read loads result_q[47:0] <= {CIR, PIR},
     header_result_q <= {aware, CBS, PBS} and sets has_data_q. result_q[63:48]
     is not loaded by the read (DECODE cleared it), so the logic of those
     16 bits does not change.
  8. record_header: the result field is ORed with {7'd0, header_result_q}.
     header_result_q is zero unless the request is a done read, so no select
     is needed, and the table read and status paths keep their logic.

rtl/hogfish_cmr.sv
  1. Wires profile_read_valid, profile_read_take, profile_read_aware,
     profile_read_cir, profile_read_pir, profile_read_cbs, profile_read_pbs,
     connected between g_meter[m].u_meter_lane and u_config_request.


New registers (all in u_config_request, on the free-running clk)

  read_offer_q            1 bit   synchronous reset to 0 (as profile_offer_q)
  read_taken_q            1 bit   no reset (as taken_q; its input is low
                                  during reset)
  header_result_q[40:0]  41 bits  no reset, cleared at DECODE of every request

None of them sits behind a lane clock gate. The read raises no access_valid,
so it opens no counter lane clock gate.


Existing endpoints whose input logic changes

  u_config_request.state[2:0]         read path through OFFER and WAIT
  u_config_request.status_q[1:0]      opcode 8 no longer an error; busy term
  u_config_request.has_data_q         set by a done read
  u_config_request.result_q[47:0]     loaded with {CIR, PIR} by a read
  u_config_response.out_data_q[63:60] opcode field (opcode_known)
  u_config_response.out_data_q[40:0]  header result OR header_result_q
  g_meter[0].u_meter_lane.u_rates     memory pin ce_in (profile_enable)
  g_meter[0].u_meter_lane.u_bursts    memory pin ce_in
  g_meter[1].u_meter_lane.u_rates     memory pin ce_in
  g_meter[1].u_meter_lane.u_bursts    memory pin ce_in

No output port of hogfish_cmr changes its logic. cfg_out_data comes straight
from out_data_q. No memory write enable, address or write data pin changes.
Everything else keeps its function. table_write_q, status_clear_q,
counter_offer_q and profile_offer_q read error, but error differs only for
opcode 8, and none of them acts on opcode 8. result_q[63:48], data_q,
out_data_q[59:41], out_last_q and the M3 registers keep their logic.

This list was worked out by reading the RTL. It was not proven by a tool.


Synthesis

The meter lane is built apart at its own ports, so its new output ports
remain in the netlist as u_meter_lane pins, and the new M3 fan-out crosses the
boundary. Synthesis of the patched copy at LANES = 10 gave 51,758 cells
(9,404 registers) against 51,067 (9,361) for release 1.0, built by the same
script. The top level gained 455 cells, 43 of them the new registers, and each
meter lane gained 118. Cell types inside the meter lane changed well beyond
the one OR gate, so part of the difference is remapping and does not come
from the patch. The worst slack that synthesis reports (ideal clocks,
fan-out wires, before repair) moved from -420.6 ps to -439.0 ps. Both runs
report it at the same memory-test data path into
g_meter[0].u_meter_lane/u_bursts.u_ram/wd_in, which the patch does not touch.
The changed and new endpoints have positive slack in that estimate:

  endpoint                          release 1.0   release 1.1
  u_config_request.result_q         +48.9 ps      +58.3 ps
  u_config_response.out_data_q      +97.7 ps      +66.6 ps
  u_rates / u_bursts ce_in          +101.8 ps     +160.3 ps
  u_config_request.state            +78.4 ps      +48.7 ps
  u_config_request.header_result_q  -             +121.2 ps
  u_config_request.read_offer_q     -             +160.0 ps
  u_config_request.read_taken_q     -             +380.0 ps

These figures leave out the distance between the west band (the parser) and
the meter band. On the routed layout the ECO must time the paths
g_meter[m].u_meter_lane m3_* -> u_config_request result_q and header_result_q
(89 bits from each lane) and m1_valid -> read_taken_q. The existing profile
take paths cross the same distance.


Testbench

The meter lane bench (tb/cmr_meter_lane_tb.sv) leaves the new input
profile_read_valid unconnected. Verilator and the simulator both passed it,
but the bench should tie it to 1'b0, so that no take floats in a four-state
start.

On the patched RTL the existing runs all pass except config. That run sends
opcode 8 among the unknown opcodes and expects status error as one word. The
patched RTL answers it as a done read of a zero profile, in two words
(8330000000000000, then 0000000000000000). The second word then puts every
later response of the run out of step, which gives 13 errors. With opcode 8
taken out of that loop in a scratch copy of the bench, config passes.
