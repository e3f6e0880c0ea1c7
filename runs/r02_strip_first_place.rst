R02 First strip placement
=========================

The first strip at depth 10 (a6baaa8) went through floorplan, timing-driven
global placement and detailed placement with ``make place``.

::

  3_place: Design area 456233 um^2 55% utilization.
  worst setup slack -21.051 ns, worst hold slack -0.324 ns
  Total   431738   417640   96.73%   31 / 32 / 64810   (global route estimate)

The worst path ran from the run finder's group slots through the merge
stage's hold decision into the skid, 33.7 ns of arrival. The merge loop
itself (mask to mask) was about 30 ns: the touch matrix, three squarings of
the entry relation, and then survivor, target and allocation ranking in
series after the closure. met2 demand was 119% of its capacity.

The cause was structural: ranking and the hold waited for the closure, and
wide variable-indexed selects made deep logic. The strip was restructured
(R04): allocation and the hold are computed from the touch matrix alone,
owners are one-hot, and the accumulate loop uses column masks and
carry-save sums.

Not run: clock tree and routing.
