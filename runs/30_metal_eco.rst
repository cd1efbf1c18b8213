Run 30: revision C by metal on the spares
=========================================

Revision C saturates STATUS.error_count at 255 (see the specification,
*Saturating error count (revision C)*). The stage reads revision B's routed
layout, takes spares nearest to the logic, routes the changed nets again on
met1 to met4 and stops on any cell added or moved, router or antenna
violation, pin over the slew or load limits, or timing miss. The trials ran
on run 28's revision B, whose count logic is the same netlist as run 29's.

The first patch ORed a carry into each of the eight sum bits at the count's
inputs, as the change was first sized: about 15 cells. Every try left pins
over the 0.75 ns slew limit at the slow corner, on the adder's own small
cells, whose outputs the patch extended to spares 58 to 250 um away:

.. list-table::
   :header-rows: 1

   * - patch
     - spares taken
     - pins over the slew limit
     - worst
   * - carry from an inverter, ORs nearest the count registers
     - 15
     - 29
     - 2.01 ns, an ``a21oi_1`` driving 217 um
   * - carry from a mux, ORs nearest the adder cells
     - 17
     - 33
     - 1.69 ns, an ``xnor2_1`` driving two spares
   * - decode and enable, first order of the AND4s
     - 10
     - 7
     - 0.77 ns, count[3]'s register over 106 um
   * - the same, the nearer AND4 on count[3:1]
     - 10
     - 0
     - 0.72 ns
   * - the same, with the enable open through a reset
     - 11
     - 0
     - under the limit

An ``xnor2_1`` reached 1.10 ns over 91 um, and an ``a21oi_1`` 0.86 ns over
58 um, while a register's output stayed under the limit at 75 to 100 um. The
patch that stands therefore changes no small cell's output. It replaces the
adder's inverse upper rise bit, a NAND2 of the discarded frame and the failed
word, by a NAND3 that also takes "count[7:1] not all ones", and the count
gate's enable by ``reset | ((d | f) & count != 255)``, both from spares fed
by registers and buffered nets. The last row is the reviewed version: with
the gate closed at 255 a core reset still clears the count, since its reset
is asynchronous, but the gate is now open through a reset as every other
gate with reset registers behind it.

The stage's log of the last row:

.. code-block:: text

    eco: spare_c10_r11_and4_2_0, 59 um from _36215_
    eco: spare_c09_r11_and4_2_0, 106 um from _36215_
    ...
    eco: spare_c10_r11_o21ai_2_0, 80 um from u_control_registers.u_error_count_gate.u_gate
    eco: spare_c10_r11_buf_2_0, 60 um from u_control_registers.select\[10\]$_DFF_P_
    eco: spare_c11_r11_or2_2_0, 37 um from u_control_registers.request_read_data\[11\]$_DFF_P_
    eco: 11 spare cells taken
    eco: wires of 27 of 38 changed nets removed
    route_overflow eco_route1: 2 gcell edges over the adjusted capacity
    eco: 0 violations after pass 1
    eco: 368168 cells in their start places

Each try took about a minute. The setup and hold slacks stayed as revision
B's (+0.160 and +0.103 ns on run 28's layout), since the changed paths are
short against the period. The function was not simulated in this run; the
bench patch and the equivalence of the netlist with the RTL cover it in
run 31. The global route left 2 edges over the adjusted capacity, which the
ECO overflow row counts.
