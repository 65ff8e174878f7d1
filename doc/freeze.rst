RTL freeze
==========

The RTL is frozen as it stands in commit ``e123fee`` (tag ``trial-rtl``),
the RTL of the trial netlist. The files under ``rtl/`` last changed in commit
``0806a35``, before both levels were first placed, and the first full pass
to GDS and sign-off called for no RTL change: its faults were in the clock
tree, the port buffers, the GDS stream, the bench and the sign-off
configuration, and were fixed there.

From here on an RTL change needs a reason from a report, a review or a
failing test, and its lane port traces must match the frozen RTL cycle for
cycle on the sustained workload (``make traces``, which compares every lane
port at every clock edge of the ``workload`` run with commit ``e123fee``).

Outline
-------

The outline follows from the 54% lane utilization, the channels and the
band (``floorplan.rst``):

=================  ====================  =====================================
item               size (um)             derivation
=================  ====================  =====================================
lane core          73.06 x 109.62        4,325 um2 after routing at 54%, 1.5 aspect
lane outline       75.22 x 111.78        core and a 1.08 um ring
die                343.44 x 164.16       four lanes, three 10 um channels, two
                                         5 um edge strips, a 50 um band, ring
=================  ====================  =====================================
