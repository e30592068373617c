The top's hold on apb_psel, flow against sign-off
=================================================

In release 1.2 the top signed off with +1.7 ps of hold at FF, on the path
from the input port ``apb_psel`` into ``u_registers.prdata_q[16]`` (``pclk``).
The flow's own timing of the finished layout read that path at +15.8 ps,
14.1 ps better. Its worst hold overall, +10.1 ps, is a ``clk`` path
(``u_edge01.head_q[113]`` to ``spare_q[112]``), which is why the release
record compared 10.1 with 1.7.

How it was traced
-----------------

Both sides were timed on the release 1.2 layout (release run of d42caa3).
Sign-off's own timing script for ``func`` at FF was run again in a scratch
folder, with only its output folder changed; its hold report came out byte
for byte as in the release run. The flow's side loaded ``6_final.odb`` as the
final stage does (session set-up, ``read_modes``, then ``final.spef``) and
reproduced the stage's ``hold_wns_ff`` of 10.10 ps. The two path reports were
then compared line by line.

Parts of the 14.1 ps
--------------------

.. list-table::
   :header-rows: 1

   * - part
     - flow (ps)
     - sign-off (ps)
     - sign-off less flow (ps)
   * - reference register's clock arrival, which places the input budget
     - 397.60
     - 416.38
     - +18.77
   * - data path from the port to D
     - 74.43
     - 71.87
     - -2.56
   * - capture clock arrival at ``prdata_q[16]``
     - 448.92
     - 479.35
     - -30.43
   * - library hold time
     - -0.69
     - -0.78
     - +0.09
   * - slack
     - 15.80
     - 1.69
     - -14.12

By cause, the 14.1 ps fall into two parts. 8.9 ps come from the register
that the input budget counts from. The constraints place each port budget
at the clock pin of one register, picked by the arrivals that the timer
holds when the SDC is read, and every stage read the SDC before any
parasitics. On bare wires the ``pclk`` registers' FF mean was 157.9 ps
against 421.0 ps once extracted, so the flow picked ``u_status0.filter_count_q[10]``,
whose clock arrives 8.9 ps later in the flow's own timing than the register
sign-off picks (``u_registers.applied_enable_q[3]``). The ECO therefore saw
the APB paths at +14.4 ps, above its 10 ps margin, and padded none of them.

The other 5.2 ps come from extraction. Both sides extract the same layout
with the same rules and agree on resistance within 1%, but sign-off's
extraction gives the ``pclk`` trunk nets 3 to 15% more capacitance (mostly
coupling) and the data nets about 11% less. Extracting ``final.def`` again
with the router's extraction reproduces ``final.spef``, and with OpenROAD's
reproduces sign-off's parasitics, so the layout and the via resistances are
ruled out. No setting of the flow removes this part, and it is the kind of
difference that the ECO's 10 ps hold margin stands for. Libraries, drivers,
input transitions, derates, uncertainty and CRPR are the same on both
sides, and the two timers on identical inputs agree within 0.003 ps.

Fix
---

The ECO and final stages now read the extraction into each mode's scenes
before the constraints (``read_modes`` with a SPEF, in the flow's timing
modes script), so that each budget counts from the register that sign-off
picks. The SPEF has to go into each mode: read once ahead of the scenes of
the shift mode, it did not reach them, and shift hold read -18.6 ps.

On the release 1.2 layout, with the ECO and final stages run again in a
scratch copy with this change and sign-off's own extraction and FF timing
run on the result:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with the change
   * - ECO hold cells
     - 94
     - 97
   * - sign-off worst hold at FF, ``func`` and ``shift`` (ps)
     - +1.7 (``apb_psel``)
     - +5.7 (``apb_pwdata[2]`` to ``control_enable_q[2]``)
   * - sign-off, ``apb_psel`` to ``prdata_q[16]`` (ps)
     - +1.7
     - +14.5
   * - flow's ``hold_wns_ff`` / setup at SS (ps)
     - 10.1 / 58.2
     - 10.1 / 60.6

The flow still reads its worst APB path about 4.5 ps above sign-off (+10.2
against +5.7 ps), the extraction part and the two corners that the flow
loads together. One side effect was found. With extracted wires loaded, the
flow's timer counts the SRAMs' clock pins among the ``clk`` registers, since
the SRAM library does not mark them as macros, and picks
``u_edge01.u_meta.u_macro/clk`` (281.3 ps at FF) as the reference, where
sign-off's register lies at 276.7 ps. The flow then reads holds of ``clk``
inputs 3.8 ps better than before (``scan_in[135]`` +15.9 to +19.7 ps), while
sign-off reads them within 0.2 ps of before (+8.6 and +8.4 ps). The ECO's
10 ps margin covers it. SS and TT sign-off, the whole sign-off command and
the partition were not run in this trace. The release 1.3 runs carry the
change at both levels (Release 1.3).
