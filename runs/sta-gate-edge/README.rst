Rising clock edge lost behind a clock gate
==========================================

This is the smallest case of the lost scan clock edge that OpenSTA shows on the hand-off netlist in shift (Nowra-DSS integration notes, section Scan). It holds one clock gate (ICGx1), two scan flops and a clock buffer. ``gated_flop`` is clocked from the gate and ``free_flop`` from the buffer. Both constraint files time the same shift mode with the scan enable at 1.

Every ASAP7 clock gate has one rising CLK to GCLK arc with no ``when`` condition and falling arcs with conditions, the first of which holds when ``(ENA) + (!ENA * SE)`` is true. OpenSTA disables an arc without a condition once a conditional arc between the same pins is true under case analysis. With SE held at 1 (or ENA held at 1) only the falling edge then reaches GCLK, so the rising-edge flop behind the gate has no active clock edge and none of its checks is timed. The router's timer keeps the arc. The cause is the timer, not the constraints.

The case is run with the ASAP7 NLDM folder in ``LIB_DIR``::

    export LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
    SDC=icg_rise.sdc sta -no_init -exit run.tcl
    SDC=icg_rise_flop_se.sdc sta -no_init -exit run.tcl

OpenROAD needs the LEFs as well, so ``LEF_DIR=$FLOW_HOME/platforms/asap7/lef`` is set for it and ``openroad -no_init -exit`` takes the place of ``sta``.

.. list-table:: Clock edges at ``gated_flop/CLK``, SS, ideal wires (ps)
   :header-rows: 1

   * - Constraints
     - OpenSTA 3.1.0 and OpenROAD 26Q2
     - The router's timer
   * - ``icg_rise.sdc`` (``se`` held at 1 on the port)
     - fall only, ``(clk v) r ---:--- f 5033.08:5036.24``
     - rise and fall, ``(clk ^) r 30.43:33.64``
   * - ``icg_rise_flop_se.sdc`` (1 on the flops' SE pins only)
     - rise and fall, ``(clk ^) r 30.43:33.64``
     - rise and fall, ``(clk ^) r 30.43:33.64``

With ``icg_rise.sdc`` OpenSTA reports four hold endpoints, all of them on ``free_flop``, the gate's enable and ``q_free``. With ``icg_rise_flop_se.sdc`` it also times ``gated_flop/SI``, ``gated_flop/D`` and ``q_gated``, seven endpoints in all, as the router's timer does with either file. Holding ``en`` at 1 in place of ``se`` loses the rising edge in the same way.
