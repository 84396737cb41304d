First synthesis and the FIR tap count
=====================================

The lane was synthesized at the SS corner from the complete RTL at four
taps, the planned value, and again at three. Counts come from the
synthesis report by unit (``build/ppg_lane/reports/synth_units.txt``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 4 taps
     - Cells, 3 taps
     - Flops, 3 taps
   * - ``u_fir``
     - 17,345
     - 13,650
     - 2,225
   * - ``u_buffer``
     - 3,750
     - 3,743
     - 1,188
   * - ``u_mapper``
     - 3,123
     - 3,123
     - 807
   * - ``u_rotator``
     - 2,692
     - 2,647
     - 649
   * - ``u_prbs``
     - 1,506
     - 1,522
     - 31
   * - ``u_output``
     - 1,351
     - 1,351
     - 673
   * - ``u_input``, ``u_config``, synchronizers
     - 755
     - 735
     - 309
   * - lane
     - 30,522
     - 26,771
     - 5,882

The FIR is the largest unit, as planned, but at 1.6 times its budget: each
symbol keeps two partial sums of its adder tree in registers and selects
nine-bit products for every tap. The other units are near their budgets.

Three taps give 26,771 cells, the count nearest the planned 27,000 within
the accepted range of 3 to 5, so ``FIR_TAPS`` is 3. Five taps were not
synthesized; by the step from four to three they would give about 34,200.

The top synthesized to 13,689 cells and 4,037 flops at the same time, the
seed jump engine being 7,394 of them.
