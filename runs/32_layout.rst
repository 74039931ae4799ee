.. ==================================================================
.. 32_layout.rst
.. Layout of release 4.0 from synthesis to GDS
.. ==================================================================

=====================
32 Release 4.0 layout
=====================

1. Run
======

The RTL of commit 033df31 (the direct reset clear and the two branches
dropped) went through synthesis, the layout and GDS with the scripts of
release 3.0 and the one walk of run 31. The first layout, with the SRAM
clocks led by 65 ps as in release 3.0, passed every timing check but came
out at 85.2 ps of clock skew at SS, over the 80 ps limit of the clock
check. The tree stage's balance put the taps of column 6 (6_2 and 6_3,
no delay buffers) at 329.6 and 345.1 ps, about 30 ps later than their
routed arrival (299.4 and 315.5 ps). The taps of column 0, nearest the
pin, took three delay buffers each to meet that aim and came last once
routed (336.4 ps at tap 0_2, under ``u_subset``'s walk gate copies). This
is the estimate error along the spine that specification section 9.5
describes, which stays open. The skew runs from the earliest SRAM clock
pin to the latest register, so the lead of the SRAM clocks was tried at
three values on the same netlist, each to GDS and through
``signoff run --only slack,electrical`` and the clock check, as listed
below.

============  ========  ========  ===========  ==========  ========
SRAM lead     skew SS   skew FF   hold pads    setup SS    hold FF
============  ========  ========  ===========  ==========  ========
65 ps         85.2      52.7      2,523        +133.1      +1.1
60 ps         74.3      55.0      2,858        +138.9      +2.5
55 ps         67.3      53.5      3,087        +124.6      +11.6
50 ps         65.8      n/a       3,089        +81.6       +7.6
============  ========  ========  ===========  ==========  ========

Skews and slacks are in ps, hold pads are the buffers of the repair
stage's count. A later SRAM clock costs hold padding at the SRAM inputs,
and 55 ps left 13 buffers under the padding budget of 3,100. The lead is
60 ps from release 4.0 (commit fe06b37), which meets the aim of 75 ps with
the padding of release 3.0. The outline, floorplan, pins, chains, spare
plan and the rest of the clock plan are those of release 3.0. The build
of that commit (``make gds``) gave a routed DEF byte for byte that of the
60 ps trial, and ``signoff run --record`` on it gave::

    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Figures against release 3.0
==============================

The figures below are the sign-off command's and the own checks' against
release 3.0 (run 25). Slacks are in ps, and clock figures are the same in
func, shift and capture.

==================================  ================  ================
figure                              release 3.0       release 4.0
==================================  ================  ================
setup func SS, FF                   +163.6, +346.8    +138.9, +353.4
hold func SS, FF                    +39.7, +5.0       +44.0, +2.5
hold shift and capture SS, FF       +35.0, +7.1       +39.7, +2.5
clock insertion, skew SS            318.0, 72.0       335.3, 74.3
clock insertion, skew FF            225.2, 55.8       231.7, 55.0
mean clock arrival SS, FF           273.9, 192.5      283.4, 197.7
ring clock mean arrival SS, FF      133.9, 76.2       142.8, 81.1
hold padding, buffers               2,853             2,858
ring registers                      91                105
of which reset into command state   n/a               13
ring ports                          1,654             1,709
SRAM inputs                         624               615
core ports                          222               215
core registers                      98                59
scan paths in shift                 164               155
lockup latches                      495               407
cell area                           7,487.6 um2       7,434.3 um2
instances (placed cells)            39,225            40,435
SLVT share                          2.6%              2.1%
wire                                463,830 um        442,640 um
power                               51.5 mW           51.4 mW
IR drop, VDD and VSS                0.82%, 0.63%      0.82%, 0.55%
spare detour budget                 196 ps            196 ps
spare reach, worst logic cell       33.7 um           33.2 um
endpoints under the budget          40                46
==================================  ================  ================

The endpoints under the detour budget are 20 in ``u_lookup``, 20 in
``u_insert``, 2 in ``u_subset``, 2 in ``u_match``, 1 in ``u_unpacker``
and the port ``scan_out[7]`` (specification, section 15.9). The worst
paths read::

    setup/func/SS  0.1389 ns, u_lookup.l1_byte[3]$_DFF_P_/QN to u_lookup.g_bank[0].u_bank.u_macro/addr_in[4]
    hold/func/FF   0.002516 ns, u_lookup.fill_word[13]$_DFF_P_/QN to u_lookup.g_bank[1].u_bank.u_macro/wd_in[13]
    hold/shift/SS  0.039743 ns, u_lookup.l1_byte[4]$_DFF_P_/QN to u_unpacker.g_class[97].class_entry[4]$_SDFF_PP0_/SI

The worst hold path at FF is now an SRAM write input, whose clock comes
5 ps later than in release 3.0. The clock check reads::

    check_clock: earliest   261.0 ps  u_insert.g_store[1].u_store.u_macro/clk
    check_clock: latest     335.3 ps  scan_lockup_183/CLK
    check_clock: skew               74.3 ps (limit 80)

3. The reset into the command state
===================================

The padding report counts the three new paths by name::

    reset into command state             3    -222.8       12      (clock tree stage, buffers taken out)
    reset into command state             3      28.6        1      (repair stage)

The 13 buffers pad the clear gate's output, which the three registers
share, where the estimate was 51. At SS the fall of ``ring_rst_n`` reaches
``held``, ``request`` and ``pending`` 1.02 ns later with setup (62 ps to
the synchronizer's clear, 107 ps through it, 832 ps through the clear gate
and 13 pad buffers), and ``request`` reaches the core side's synchronizer
251 ps after its edge with setup. The sum, 1.27 ns, is 1.08 ns under the
two core periods that design review N2 requires. The ring port report
reads::

    ring_ports: earliest change at ring_out, FF     391.2 ps after the edge (ring_out_data[2], hold slack 7.7 ps)
    ring_ports: latest change at ring_out, SS      1183.7 ps after the edge (ring_out_kind[1], setup slack 3666.1 ps)
    ring_ports: hold slack of ring_in, FF, for a change at the mean clock arrival 15.5 ps

against 384.3, 1,149.5 and 5.6 ps in release 3.0.

4. Not checked
==============

The tree stage's estimate error along the spine stays (specification,
section 9.5), and the lead of 60 ps is set against it on this netlist.
The 50 ps trial was not taken through the fast corner of the clock check.
Power, IR drop and the memory paths are estimates on the memories'
typical-only views. At-speed capture, pattern generation and fault
coverage were not run.
