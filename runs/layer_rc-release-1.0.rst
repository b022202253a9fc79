Layer RC fit on release 1.0
===========================

The layer and via values that ``read_constraints`` in ``flow/setup.tcl``
gives global-route estimates were fitted on run ``rebuild-8``, whose routed
database is no longer kept. We fitted them again on release 1.0 (release
run ``release-3``, commit 637511f) to see whether they still hold. Nothing
in the flow changed.

Run
---

.. code-block:: text

   scripts/layer_rc_fit.py /var/cache/gregale/release3/flow/6_final.odb \
     /var/cache/gregale/release3/views/gregale_slow_1p08V_125C.spef \
     /var/cache/gregale/release3/views/gregale_fast_1p32V_m40C.spef

The SPEFs are the release's hand-off views, which ``make views`` extracted
from that database with ``flow/extract.tcl``. The script reads the routed
length per layer and the via count of every net from the database through
``openroad -python``, then fits the nets' extracted totals by least
squares. Capacitance is each net's ``*D_NET`` total (OpenRCX writes no pin
capacitance, so that is ground plus coupling), divided by the corner's
factor in ``setup.tcl``. Resistance is the sum of the net's resistors. The
fit takes the 41,167 signal nets. The 1,064 clock nets are left out and
compared with the fit afterwards, since 21 of them, the upper levels of
the trees, are routed at double spacing. Metal5 over the macros gets a
capacitance of its own, as the comment in ``setup.tcl`` describes. The
run took about 25 s.

Results
-------

From the slow SPEF, capacitance at nominal (kohm/um, pF/um, vias kohm):

.. list-table::
   :header-rows: 1

   * - Layer
     - R fitted
     - R in setup.tcl
     - Difference
     - C fitted
     - C in setup.tcl
     - Difference
   * - Metal2
     - 4.384e-4
     - 4.34e-4
     - +1.0%
     - 1.370e-4
     - 1.36e-4
     - +0.7%
   * - Metal3
     - 4.419e-4
     - 4.41e-4
     - +0.2%
     - 1.733e-4
     - 1.82e-4
     - -4.8%
   * - Metal4
     - 4.361e-4
     - 4.37e-4
     - -0.2%
     - 1.675e-4
     - 1.60e-4
     - +4.7%
   * - Metal5, away from the macros
     - 4.399e-4
     - 4.39e-4
     - +0.2%
     - 1.580e-4
     - 1.91e-4
     - -17.3%
   * - Metal5, over the macros
     -
     -
     -
     - 1.667e-4
     - 1.91e-4
     - -12.7%
   * - Via1 to Via4
     - 2.007e-2 to 2.010e-2
     - 2.0e-2
     - +0.3 to +0.5%
     -
     -
     -

The resistance fit is exact for practical purposes (R² 1.0000, median
residual 0.1%), and the vias come out at the LEF's 20 ohm. The capacitance
fit has R² 0.961 with a median residual of 13.5% per net (95th percentile
37.3%). Most of that scatter is in short nets, whose pin access and wire
ends a per-micron value cannot carry. A trial fit with a constant per net
moved no layer by more than 2%.

Metal5 does not reproduce. ``rebuild-8`` gave 0.191 fF/um away from the
macros and 0.102 fF/um over them (0.214 and 0.114 at slow, in "Closure
after the first sign-off", section "Estimated against extracted slack").
Release 1.0 gives 0.158 and 0.167. Release 1.0 routes 194 mm of its
592 mm of signal Metal5 over the macros. Without ``rebuild-8``'s database
we cannot tell how much of the old gap came from that layout and how much
from its fit.

The 1,064 clock nets extract 24.37 pF at nominal, and the fitted values
give them 25.60 pF, 5% high.

Fast SPEF scaling
-----------------

The fast SPEF gives the same resistance, but its nominal capacitance is
0.893 of the slow one's on every layer. The ``*D_NET`` totals of the three
hand-off SPEFs, summed over all nets, show why. The typical one, which
``flow/views.tcl`` writes unscaled, holds 543.65 pF. The slow one holds
608.89 pF (1.1200 times that) and the fast one 427.15 pF (0.7857 times).
The second ``adjust_rc`` in ``flow/extract.tcl`` scales the extraction's
own values, not the slow ones, so the fast SPEF holds 0.88/1.12 = 0.786
times nominal where 0.88 was meant. Sign-off applies 0.88 to its own
extraction and is not affected. The ECO's repair at fast and the
hand-off's fast SPEF are. The fit above therefore uses the slow SPEF.

What it means for global-route estimates
----------------------------------------

With the values in ``setup.tcl`` applied to release 1.0's routed lengths,
total signal-net capacitance comes out 1.8% above extraction, and 7.6%
above on the 175 nets of 1 mm or more. Resistance comes out within 0.3%.
Against the fit, the excess is almost all Metal5, as Metal3 and Metal4
cancel. The estimate is therefore slightly pessimistic on long nets, so
repair before routing sizes them a little more than extraction needs. On
``rebuild-8``, with these values, the estimate of the 20 worst paths was
still 0.10 ns optimistic on average. Bringing Metal5 down to the fitted
0.158 fF/um would remove the margin. The same section of "Closure after
the first sign-off" found long central-band Metal5 nets 10 to 25% above
the fit, so a lower value should be judged on estimated against extracted
slack, not on this fit alone.

Not done
--------

The fit was not run on ``rebuild-8``, whose database is gone. No flow
setting was changed and no estimate was rerun with the fitted values.
