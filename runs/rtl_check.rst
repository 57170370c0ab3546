The rtl check and the lane node's stage arrays
==============================================

The whole sign-off of run 12 failed the rtl check alone. It reported the next
states of 2,192 registers as differing from the RTL: every register of the VM
level (``u_vm``) of both lanes that is clocked in S7 to S10, ``u_vm.bus_valid``
and ``access_s4`` of each lane. The tenant level, built from the same module,
passed, and the equivalence checker proved the same routed netlist equal to
the RTL. In the synthesized netlist the registers in question have the plain
next states of the RTL (``u_vm.bus_valid`` is ``writes[9]`` unless reset,
``g_stage[7].id_q`` loads ``g_stage[6].id_q`` under the gate of ``active[6]``).

We looked for the smallest design that shows the failure. Each case was
synthesized with the project's synthesis settings, written as an unplaced
DEF, and given to ``signoff run --only rtl`` with a configuration of its own.
These cases were built in a scratch folder and are not kept in the
repository.

=========================================================  ========  ===================================
Case                                                       Verdict   Figures
=========================================================  ========  ===================================
One lane (``shaper_lane``, five macros, 4,609 registers)   FAIL      1,097 registers differ, the same
                                                                     set as one lane of run 12 (312 s)
The lane node alone, VM parameters                         PASS      270 s
VM and tenant nodes side by side, inputs at the ports      PASS      324 s
Two flag chains with upward arrays from 4 and from 5       PASS      8 s
One lane, node arrays declared from 10 down                PASS      307 s
One lane, stage flags as registers of the stage blocks     PASS      298 s
=========================================================  ========  ===================================

The failure needs the lane around the node, so the smallest case found is the
lane itself. Both changes to the node cure it. The first, which only reverses
the declared ranges of the stage arrays (``active``, ``writes``,
``overwrite``, ``id``, ``stage_clk`` and ``holder``), went into the RTL. The
synthesized netlist of the whole block is byte for byte the netlist of run
12, so the layout of run 12 stands.

On that layout, with the changed RTL, the rtl check passes::

    PASS  rtl          7 of 7 items passed, 906 s
            note: compared only with scan_en = 0
            note: not a full proof: 1051 of 68034 compare points rest on 20000
                  random cycles (g_bank[0].u_bank.g_refill[0].u_refill.product_high_s5[10], ...)

The points left to the random runs are the products of the refill and wait
multipliers, as before. Why the upward ranges fail only inside the lane was
not found.
