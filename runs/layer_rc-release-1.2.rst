Layer RC fit on release 1.2 (run layer_rc-r12-c)
================================================

The same fit as on release 1.0 ("Layer RC fit on release 1.0"), run on
release 1.2's routed database to see whether the global-route values in
``flow/setup.tcl`` still hold on the new layout. Nothing in the flow
changed.

Run
---

.. code-block:: text

   make layer-rc LAYER_RC_DIR=/var/cache/gregale/layer_rc

at commit a3299aa on 27 December, in the checkout whose ``build/flow``
holds flow run ``r12-c``'s final database and whose ``build/views`` holds
the views that ``make views`` wrote from it in sign-off ``signoff-17``.
The script read 42,151 routed nets, fitted the 41,106 signal nets and
compared the 1,045 clock nets afterwards. It took 16 s.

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
     - 4.358e-4
     - 4.34e-4
     - +0.4%
     - 1.363e-4
     - 1.36e-4
     - +0.2%
   * - Metal3
     - 4.411e-4
     - 4.41e-4
     - +0.0%
     - 1.726e-4
     - 1.82e-4
     - -5.1%
   * - Metal4
     - 4.351e-4
     - 4.37e-4
     - -0.4%
     - 1.627e-4
     - 1.60e-4
     - +1.7%
   * - Metal5, away from the macros
     - 4.396e-4
     - 4.39e-4
     - +0.1%
     - 1.728e-4
     - 1.91e-4
     - -9.6%
   * - Metal5, over the macros
     -
     -
     -
     - 1.653e-4
     - 1.91e-4
     - -13.4%
   * - Via1 to Via4
     - 2.007e-2 to 2.012e-2
     - 2.0e-2
     - +0.4 to +0.6%
     -
     -
     -

The resistance fit has R² 0.9999 (median residual 0.1%); the capacitance
fit R² 0.9625, median residual 13.4% per net, 95th percentile 37.5%, the
same scatter as on release 1.0. Release 1.2 routes 196 mm of its 629 mm
of signal Metal5 over the macros.

Against release 1.0's fit, Metal5 away from the macros moved from 0.158 to
0.173 fF/um, and Metal4 from 0.168 to 0.163; Metal2, Metal3, Metal5 over
the macros, every resistance and the vias moved by under 1.5%. Metal5 is
the one layer that does not reproduce from layout to layout, as it did
not between ``rebuild-8`` and release 1.0.

With the values in ``setup.tcl`` applied to release 1.2's routed lengths,
total signal-net capacitance comes out 2.2% above extraction, and 6.8%
above on the 182 nets of 1 mm or more; resistance 0.3% below. The
estimate stays slightly pessimistic on long nets, as on release 1.0.

The 1,045 clock nets extract 23.07 pF at nominal, and the fitted values
give them 24.33 pF, 5% high.

The fast SPEF's nominal signal capacitance is 0.8929 of the slow one's,
as on release 1.0 (0.786 times nominal where 0.88 was meant, from the
second ``adjust_rc`` in ``flow/extract.tcl``), so the fit uses the slow
SPEF.

Not done
--------

No flow setting was changed and no estimate was rerun with the fitted
values: a new value in ``setup.tcl`` changes the flow's repair and so
needs a new layout.
