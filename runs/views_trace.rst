views_trace: the timing models against the block
================================================

In run release_1_1, ``make views-compare`` read the Liberty models 23 to
31 ps better than the block's own timing for input setup and hold at SS (14
to 18 ps at FF), and the earliest clock-to-output 21 to 33 ps later. This
trace worked on release 1.1's final database and views. Every figure rests
on the abstract SRAM views and is an estimate.

Cause
-----

``write_timing_model`` leaves the derates out of the arcs. Written once with
the sign-off derates and once with every derate at 1.0 in the same session,
the two models were identical (``pix_tdata[0] hold_rising rise_constraint
234.07126`` in both). The block's own hold check on that port reads:

.. code-block:: text

     321.40 ^ u_register_file/threshold[2]$_SDFFE_PP0P_/CLK   (early clock, min path)
     426.27   data arrival time                                (data path 104.87)
     371.41 ^ u_pixel_ingest/pin_data[0]$_DFF_P_/CLK           (late clock)
      -9.27   library hold time

With the derates the hold requirement is 371.41 - 104.87 - 9.27 = 257.3 ps,
the block's figure. With them divided out it is 371.41 / 1.05 - 104.87 /
0.95 - 9.27 = 234.1 ps, the model's. A parent's cell derate does not reach
setup and hold arcs, so it cannot restore the difference.

Three smaller causes added to it:

* Each output had one ``rising_edge`` arc, from the late path, so a parent
  read it for hold too. ``pix_tready`` arrives between 450.7 ps (earliest)
  and 525.7 ps (latest) in the block, and the model gave 483.2 ps for both.
* The outputs carried a pin capacitance of 1.41 fF, which a timer adds to
  the load on top of tables that already hold the block's wiring.
* ``write_timing_model`` changes the port loads after the SPEF is read.
  With the load changed and the SPEF not read again, ``pix_tready`` read
  325.23 ps of slack, and 318.49 ps once the SPEF was read again.

The clock port's driver was left out of the 1.1 model constraints, which
gave an ideal edge at the pin. With ``BUFx2_ASAP7_75t_L`` the clock pin sees
63 ps at SS.

Fix
---

The models are now measured on the routed block (``flow/views/ports.tcl``,
``flow/views/timing_model.tcl``), one session a corner, with the sign-off
derates and no uncertainty, over four clock transitions by seven data
transitions or loads, with the SPEF read again for each load.
``flow/views/model_liberty.py`` writes the figures into the skeleton of
``write_timing_model``: setup and hold tables, a latest and an earliest
clock-to-output arc for each output, and no output pin capacitance.
``make views-compare`` times all 321 signal ports of both sides (1,282
figures a corner) and fails above 3 ps of optimism.

Results on release 1.1's final database
---------------------------------------

Worst optimism in ps (negative where the model is pessimistic). The release
1.1 columns were read by a copy of the comparison script with the parent's
5% derate left on the model, which is not a make target. ``make
views-compare`` itself, with the derate at 1.0, gave the summary lines
below for release 1.1's models and for the new ones.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 models, SS
     - 1.1 models, FF
     - new models, SS
     - new models, FF
   * - input setup
     - 37.6
     - 20.9
     - 1.7
     - 1.1
   * - input hold
     - 30.9
     - 17.1
     - 1.0
     - 0.3
   * - earliest output arrival
     - 43.7
     - 22.5
     - 1.7
     - 1.2
   * - latest output arrival
     - -8.3
     - -4.7
     - -0.4
     - -0.3

.. code-block:: text

    release 1.1 models:
    views-compare ff: FAIL, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 42.2 ps (scan_out[9] early fall), limit 3.0 ps, 1209 failures
    views-compare ss: FAIL, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 76.8 ps (scan_out[9] early rise), limit 3.0 ps, 1212 failures
    new models:
    views-compare ss: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.7 ps (scan_out[0] early fall), limit 3.0 ps, 0 failures
    views-compare ff: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.2 ps (scan_out[11] early fall), limit 3.0 ps, 0 failures

``make views-compare-broken`` failed on a table with one hold figure 4 ps
optimistic and on one without ``pix_tvalid``, as it must. The whole ``make
views`` took 5 min 36 s. With ``BUFx2_ASAP7_75t_L`` on the clock instead of
``BUFx12_ASAP7_75t_L``, the new model read up to 3.8 ps optimistic at SS
(early output arrival and input setup), because a timer loads the driver
with the pin capacitance as one lump, while the clock pin sits behind a
long wire in the block. The integration notes therefore ask for a clock
driver at least as strong as ``BUFx12_ASAP7_75t_L``. The shift mode is not
modelled, and the resets have setup arcs only.
