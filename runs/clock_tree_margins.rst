Clock tree and hold margins after the freeze
============================================

Layout run 10 signed off with two thin margins: hold at FF was +1.2 ps, and the
latest macro clock pin was 370.5 ps after ``clk`` at SS, 9.5 ps under the
380 ps bound. Both came from the tree, not from the logic.

Causes, read from the tree and the hold paths of run 10:

* Each macro's clock pins (about 50 fF) hung on a BUFx8 one level above the
  nearest register leaf, below a BUFx4 branch, so the macros were clocked up
  to 60 ps after the flops.
* The BUFx4 branches that drove leaf buffers took about 60 ps at SS, and the
  latest flops sat behind them.
* Hold repair ran with 5 ps of margin, of which sign-off left about 6 ps less.
  The worst hold paths were scan-in links and macro data inputs.
* The shift-mode hold repair ran after the functional repair and took back
  functional setup.

Fixes: the tree drops BUFx4 and uses a BUFx16f root with BUFx8, BUFx12 and
BUFx16f branches; each macro gets its own BUFx16f fed two levels above the
nearest register leaf; repair after the tree and after routing uses 20 ps of
setup and hold margin, with setup protected during hold repair; the shift-mode
hold repair runs first. The functional constraints hold ``scan_en`` at 0, so
the port buffering skipped it, and a kept BUFx4 now drives it (a trial run
without it failed sign-off's electrical check on that port).

The same placement of run 10, taken through the tree and global routing only:

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Latest flop after the tree             346.6 ps    324.0 ps
Latest macro clock pin after the tree  376.9 ps    299.0 ps
Setup at global route (SS)             +17.6 ps    +21.4 ps
Hold at FF, functional mode            +7.1 ps     +20.0 ps
Placed area                            27,649 um2  28,734 um2
=====================================  ==========  ==========

A full trial run on the RTL in progress (run C of the working folder, 103,035
cells) then gave, from sign-off's slack, electrical and clocks checks alone:
setup +44.1 ps at SS, hold +14.6 ps at FF in both modes, 325.3 ps to the
latest flop and 301.1 ps to the latest macro clock pin at SS (``make
check_clock``), no overflow and no router violation. The whole sign-off was not
run on it, and its RTL is not the final one.

The price is area: the hold margin pads most scan-in links, about 23,000 hold
buffers, and the placed area rose from 71% to 74% of the core. Ordering the
chains by clock leaf after the tree would need fewer and was not tried.
