Macro clock pins on the core_clk tree
=====================================

The 24 SRAM clock pins must be balanced with the 6,117 flops of
``core_clk``. Four trees were built on one placed database (netlist of the
first flow run on the full design) and measured with
``scripts/clock_check.py`` at the slow corner, with placement estimates
and clock wires priced on M5.

Trials
------

In the first three trials the macro clock pins were disconnected before
the tree was built and hung on it afterwards, each time through a
``BUFx6f`` or ``BUFx12f`` of its own:

* **Nearest leaf.** Each macro was fed from the input net of the register
  leaf buffer nearest its pin. Only 33 of the 316 leaves are free of a
  clock gate, so some macros were fed from a leaf 113 um away.
* **Tap by arrival.** Each macro was fed from the free tree net whose
  arrival, plus an estimated buffer and wire delay, came closest to the
  registers' mean. The free tree has only 72 nets, at about 140, 210 and
  260 ps, and the estimate was off by 15 to 25 ps, so the macros landed
  between 59 ps early and 79 ps late.
* **Nearest feeding net.** Each macro was fed from the nearest net that
  feeds free leaves. The 24 macros shared 9 such nets, which the extra
  loads and wires slowed by up to 120 ps.

In the fourth trial the pins stayed connected. The tree builder then gave
each macro clock pin a buffer of its own (24 nets of fanout 1) inside the
register tree and balanced it with the registers under ``-max_skew``.

Report lines of the fourth trial::

  [INFO CTS-0901]  Latency 189.6 - 233.3 ps, skew 43.7 ps, largest slew at a register 44.8 ps
  cts: core_clk flops   6117 at 225.7 to 245.0 ps, mean 234.2 ps
  cts: core_clk macros    24 at 199.1 to 242.9 ps, mean 228.4 ps

Results
-------

Late arrivals of the rising edge at SS, in ps. The hook of the second and
third trials printed the macro arrivals only, so their flops were not
measured, and both stopped at the tree, without repair.

===================  ============  ===========  =========  ====  ============
trial                flops         macros       insertion  skew  hold buffers
===================  ============  ===========  =========  ====  ============
nearest leaf         240 to 280    256 to 307   307        67    5,959
tap by arrival       not measured  189 to 327   327        138+  not run
nearest feeding net  not measured  247 to 370   370        123+  not run
macros on the tree   226 to 245    199 to 243   245        46    5,481
===================  ============  ===========  =========  ====  ============

A skew marked + counts the macros alone.

The flow keeps the macros on the tree (``flow/cts_prepare.tcl`` only
counts them), and ``flow/cts_finish.tcl`` prints both ranges after every
tree.

Later runs
----------

On the routed database of run ``route-2`` the check read, with extracted
wires::

  flops      6117    124.7    135.8    152.6     27.9
  macros       24    113.2    132.9    147.8     34.6
  insertion delay 152.6 ps (limit 350)
  skew 39.4 ps (limit 80)

The routed insertion is about 90 ps below the tree stage's estimate
(243 ps on the same flow's previous netlist), because the estimate prices the clock trunks on their layers with
the platform's conservative values and extraction reads the real wires.
Only the extracted figure is held to the limit at sign-off.

Not checked here: the skew that the clock gates' early arrival adds
(``CTS-0927``, 117 ps before the last register), which the timer counts in
every gated path, and the clock slew at the typical corner, which the
sign-off run judges.
