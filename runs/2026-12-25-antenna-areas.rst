=====================================
Run record: antenna areas on the pins
=====================================

Sign-off's antenna check of run 43's top passed, but noted that it had not
checked the inputs of dfp_element, because the element's abstract states no
ANTENNAGATEAREA. write_abstract_lef writes no antenna values at all, so
neither the element's abstract nor the top's hand-off abstract had any. The
fix was tried on copies of run 43's databases and views in a scratch build
folder. Run 43's own folder was only read.

1 Cause and fix
===============

OpenROAD's check_antennas sees a macro pin only through its LEF. With no gate
area on the element's inputs it counts no gate behind them, so the top's wires
to those pins were never judged. Sign-off's line on run 43::

   PASS  antenna      1 of 1 items passed, 86 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of dfp_element

Commit fb79476 adds flow/lib/pin_antennas.py, which reads a level's own
database after write_abstract_lef. For each signal pin it sums the cell pins
that the pin's net reaches. The gate area is the sum of the cell LEFs'
ANTENNAGATEAREA and the diffusion area the sum of their ANTENNADIFFAREA,
drivers and diodes alike. Each cell pin counts with its largest entry, as
check_antennas reads it. Both statements are written without a layer, which
LEF 5.8 allows (LEF/DEF 5.8 Language Reference, Macro Pin statement), and
OpenROAD reads them into the pin's default antenna model. A cell input with
neither value stops the script, because its gates would otherwise go
missing. The element's view target and the top's hand-off abstract both run
it, and the rest of each abstract is unchanged. Table 1 gives the values on
run 43's databases.

.. table:: Table 1. Antenna areas of the signal pins, run 43

   ===========  =========  ====  ===============  ================  ====================
   Level        Direction  Pins  Reaching a gate  Gate area (um2)   Diffusion area (um2)
   ===========  =========  ====  ===============  ================  ====================
   dfp_element  input      145   144              0.1092 to 2.9016  2.0154
   dfp_element  output     94    0                0                 0.7086
   dfp_top      input      203   202              0.1092 to 1.664   2.0154 to 4.0308
   dfp_top      output     112   0                0                 0.7068 to 1.4136
   ===========  =========  ====  ===============  ================  ====================

The inputs' diffusion is the diode that antenna.tcl places beside each
input's first gate. The element's test_mode and the top's htrans[0] reach no
gate and state 0 for both. Lines from the element's log::

   pin                              direction   gate um2   diff um2  pins
   band_start[0]                    INPUT         0.1092     2.0154     2
   clk                              INPUT         2.9016     2.0154     3
   overflow                         OUTPUT        0.0000     0.7086     1

2 Sign-off's antenna check
==========================

Run 43's routed top (its 6_final.def) was read into two new databases with
the kit's LEFs, once with run 43's element abstract and once with the new one,
and each was judged by ``signoff run signoff/dfp_top.toml --only antenna`` in a
flow variant of its own, with the same abstract in build/views. Table 2 gives
the results.

.. table:: Table 2. Sign-off's antenna check of run 43's top

   ====================  =============  =============================  ===========================
   Element abstract      Result         Note on the element's inputs   check_antennas
   ====================  =============  =============================  ===========================
   Run 43's              PASS, 1 of 1   not checked                    0 net and 0 pin violations
   With antenna areas    PASS, 1 of 1   none                           0 net and 0 pin violations
   ====================  =============  =============================  ===========================

No pin fails. check_antennas with -verbose on the second database judged 576
element pins (the 144 connected inputs of each of the four elements). The
worst cumulative ratio is 1619.31 on Metal4 at u_element3/sample_write,
against a limit of 40308 for its 2.0154 um2 of diffusion (4.0%). On the metal
layers the report gives these pins' partial ratios a required ratio of 0.00,
as it does on every node with diffusion (288,276 entries), so no partial
ratio on metal was judged there. The largest was 2225.52 on Metal3 at
u_element1/sample_trigger.

3 Hand-off read-back
====================

Commit 4cfaa1a adds the antenna item to ``make handoff-check``. It fails when
a signal pin of an abstract lacks either statement, and the self-test's bad
abstract drops both from overflow. Table 3 gives the read-back of run 43's
hand-off and of the same hand-off with the new abstracts, made by ``make
handoff HANDOFF_RUN=43`` in the scratch folder.

.. table:: Table 3. Hand-off read-back

   ====================  ==============================  ===============  ==============================
   Hand-off              antenna items                   All items        Self-test
   ====================  ==============================  ===============  ==============================
   Run 43's              fail, 0 of 239 and 0 of 315     112 of 114       not run
   With antenna areas    pass, 239 of 239, 315 of 315    114 of 114       3 of 3, bad views fail exactly
                                                                          the five expected items
   ====================  ==============================  ===============  ==============================

4 Not checked
=============

The statements carry no layer, and check_antennas takes a pin's largest entry
whatever its layer. Inside the element, 84 of the 144 connected inputs are
routed above their pin's layer (Metal3) on Metal4 or Metal5, so some of their
gates and their diode may join the pin only at that layer. The abstract states
no ANTENNAPARTIALMETALAREA, so the element's own wire on a pin's net is not
added to the top's ratios. The top was not built again with the new abstract,
so its own antenna repair has not yet seen the element's gates. The kit's
antenna deck was not run on the GDS.
