Partition timing views
======================

Run flat-top9 failed at the front end's boundary only, with setup -16.8 ps at
SS into ``u_frontend/u_grant/sector_pointer[2]`` from ``sec_out_ready`` and hold
-9.1 ps at FF on ``u_frontend/ld_data[105]``. The top's own timing read the same
pins through the front end's view at +49.9 ps and +0.6 ps. We traced both
differences in sessions of our own on frontend-final9's routed database with its
extracted parasitics.

Causes
------

``write_timing_model`` builds the view from nominal delays. Writing the view
with the derates set to 1.0 gave a file identical to the one written with the
constraints' 5% derates. It also takes the inputs at zero slew, and it gives
each output one arc, from the latest path. Three errors follow:

- The input checks lack the partition's OCV. For ``sec_out_ready`` the view's
  setup is 321.9 ps. The same path timed with the derates reads 356.6 ps at
  zero slew and 390.1 ps at the 124 ps that the top's driver gives the pin.
- At the top, 917 of the 1,060 partition input pins see more than 50 ps of
  slew at SS and about 100 see more than the cells' 320 ps (653.7 ps at
  ``u_engine2/ld_data[125]``, behind 49.7 fF of channel wire). The view's input
  pins carry no limit, so neither the top's repair nor its sign-off looked at
  them.
- The top times hold through an output with its early derate on the latest
  arrival. At SS the nominal arrivals of ``ld_data[105]`` are 352.0 ps (earliest)
  and 372.0 ps (latest), so that pin read about 19 ps better than flat.

Fix
---

``flow/lib/abstract.tcl`` now times every input again after the model is
written, with the derates, at input slews of 0 to 640 ps. Setup is taken with a
sharp clock edge at the partition's clock pin and hold with 30 ps, above the 16
to 24 ps that the top's branch buffers give the pins. It also times each
output's earliest and latest nominal arrival. ``flow/lib/view_arcs.py`` writes
the checks into the view as tables over the input slew, moves each output arc to
its earliest arrival and gives every data input a ``max_transition`` of 320 ps.
The top's constraints time the views' data arcs late by 1.15, because the latest
arrival was up to 1.0753 times the earliest (the placed front end). The script
fails a view that would need more, and it failed as intended on
frontend-final9's slow view when given a derate of 1.10.

Trial views-1
-------------

The new views of engine-final16 and frontend-final9 (slow and fast) were
written outside ``make`` and read by the views session of
``scripts/flat_timing.tcl`` on top-final9. Each figure is the largest amount by
which the views read a pin better than flat timing, over pins whose flat slack
is under 50 ps:

=============== ==================================== ======================================
check           views of flat-top9                   trial views-1
=============== ==================================== ======================================
setup at SS     66.7 ps, ``sec_out_ready``           16.1 ps, ``u_engine1/scan_out[0]``
hold at SS      22.6 ps, ``sec_out_tag[0]``          4.3 ps, ``sec_out_tag[0]``
hold at FF      15.4 ps, ``u_engine3/ld_valid``      6.4 ps, ``u_frontend/ld_syn[5]``
=============== ==================================== ======================================

Through the new views the top's WNS reads -18.3 ps for setup at SS and -9.2 ps
for hold at FF, against -16.8 and -9.1 ps flat. The difference left at
``u_engine1/scan_out[0]`` comes from the top's output budget on ``scan_out[2]``,
which counts from the mean register arrival, and so from other registers flat
than through the views. The top was not rebuilt on these views in this trial.
