r03: routing stops on congestion
================================

The flow at 160 queues reached the clock tree with setup met (+0.029 ns slow, +2.405 ns fast) and hold met (+0.130 ns slow, +0.079 ns fast). Global routing then stopped with GRT-0232::

  8% of the die asks for more than detailed routing can fill, up to 360% near
  (1656.0, 1036.8) um. With 19447 tracks over 115% and 2626 gcell edges short
  of free tracks ...

The crowding lies along the south face of the macro row, beside the link and copy-count columns, where every bank's read and write buses leave the channels toward the queue file and the dequeue unit. The Metal5 straps laid along the rotated macros' Metal4 supply pins take about half of Metal5 over the macros, so the buses have only Metal2 to Metal4 there.

Not yet tried: a wider channel mouth, straps at a wider pitch over the macros, and a placement density or routability setting that spreads the logic under the row. Until one of them routes, CI runs the flow as far as the clock tree and ``signoff/pending`` lists the miss as ``flow_route``.
