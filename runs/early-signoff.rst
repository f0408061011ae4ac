Early sign-off of both levels
=============================

``make early-ci`` runs ``signoff run --early`` on the slice placed in CI's own
variant (``ci-place-slice``) and on the top synthesized with the slice as a
black box (``flow-top-synth-ci``), with slice views written from the placed
slice one corner a session. Both end PARTIAL, the best verdict of an early
run::

   cdf_slice  PASS lock, placement (taps), exceptions 3/3, constrained 19/19, sdc 20/20
   cdf_top    PASS lock, exceptions 3/3, constrained 19/19, sdc 24/24

The locked slice limits give no port budgets, so without entries of its own
the slice's sdc check failed on every port (987 inputs and 959 outputs).
``signoff/cdf_slice.toml`` now gives 0.45 ns each way in func and 20% in
shift, from the spine budget in the constraints. The top's scan and TAP ports
had no func budget in the locked limits either, and the top's configuration
gives them the host budget (scan) and 20% of ``tck`` (TAP).

Synthesizing the top with ``cdf_slice`` as a black box keeps the slice's local
parameters on each instance, which OpenSTA's netlist reader refuses (STA-0171),
so the CI target strips them from a copy of the netlist.
