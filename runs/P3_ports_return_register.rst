.. ===========================================================================
.. P3_ports_return_register.rst  Port buffers and the return register
.. ===========================================================================

##########################################################
Run P3: port buffers at the pins, return register mid-way
##########################################################

Runs V2 and V3 left four placement faults open: 16 ``scan_out`` ports
without a buffer, output buffers far from their pins (``ref_out_valid``:
buffer at x = 56 um, pin at 152 um), which put up to 95.2 ps of error into
the Liberty clock-to-output arcs, 28 pins over the transition limit after
extraction on the return-bus copies to the staging banks, and 882 hold
buffers on the return inputs at the south-west corner. The placement was
rebuilt from a fresh checkout on a new machine, so every stage ran again.

1 Changes
=========

* Each output's own buffer, which global placement had pulled towards its
  logic, goes back next to its pin after global placement
  (flow/scan_stitch.tcl). 422 outputs have one; ``req_data[7:0]`` and
  ``req_data[45:44]`` are constant and have none.
* The stitcher used to take the tie cell and buffer off each ``scan_out``
  and join the port to the chain's last flip-flop. Each ``scan_out`` now
  gets a BUFx2 of its own at its pin, so no functional output shares a
  net with a scan output. The first attempt expected a buffer that global
  placement had already removed and stopped with ``scan_out[0] has no
  buffer of its own``; the buffer is now created.
* The 265 flip-flops of the return pass-through register go to mid-width,
  each at the y of its pins, in six columns 2 um apart, and the ref_in
  input buffers to the west pins (as the plan places the register). The
  wire from the pin then gives part of the hold delay that the -20 ps
  input budget asks at FF.
* Slew and capacitance repair keep 20% of each limit in hand
  (``SLEW_MARGIN``, ``CAP_MARGIN``) at placement, after the tree and at
  global route.

2 Results
=========

Placement at SS with ideal clocks, frozen RTL (87,157 cells), 8 threads:

.. table:: Placement trials

   ==================================  =========  ==========  ===========================
   Variant                             WNS (ps)   TNS (ps)    Worst paths
   ==================================  =========  ==========  ===========================
   Port buffers, register where placed -25.9      -88.9       ``u_ref_capture.remaining``
   Register mid-width, 4 columns       -45.5      -3,055      ``scan_en`` to the register
   Register mid-width, 6 columns       -49.5      -3,499      ``scan_en`` to the register
   ==================================  =========  ==========  ===========================

With the register at mid-width the worst paths run from the ``scan_en``
port to the SE pins of the moved register. The flow drops paths from that
port from the tree on (both sign-off modes hold ``scan_en`` by case
analysis), so they cost nothing later. The picture of the 4-column trial
showed the register as a dense spot at the bottom centre, so the final
variant spreads it over six columns.

The effect on hold repair is measured after the tree (run C3): the return
inputs, which took 882 buffers in run C2 and 258 delay cells with the
register where placement left it, need none at mid-width.
