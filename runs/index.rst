Runs
====

Each run that decided something has a record in this folder. Figures are at the SS corner in
the ``func`` mode with OCV and uncertainty, on the placement wire estimate and ideal clocks
unless a record says otherwise. Hold, overflow and DRC count stay empty until the flow routes.

The layout pictures in ``images/`` are drawn by ``make picture`` with the two scripts beside
them. Areas include the macros.

=================================  ===========  =========  ========  ========  ====  ========  ===  ===========
run                                commit       stage      WNS (ps)  TNS (ps)  hold  overflow  DRC  area (um2)
=================================  ===========  =========  ========  ========  ====  ========  ===  ===========
queue sizing (01)                  ``4ee0d8a``  synthesis                                           11,788
first placement (02)               ``4ee0d8a``  placement  -479.3    -510,477
placement after RTL changes (02)   ``31877c7``  placement  -4.1      -16.9                          13,745
placement after DR-18 fix (02)     ``b865f4d``  placement  -26.8     -145.9                         13,726
=================================  ===========  =========  ========  ========  ====  ========  ===  ===========
