r08: sign-off with the margins of the routed repair
===================================================

The flow of commit ea09569 (CI's own build, which is the same layout) added the diodes at the macro address pins, a spare cluster wherever the core is free, two delay cells on each reset pin, tie cells for every two macro pins and a routed repair that keeps 0.35 ns of setup and 20% of slew and load in hand. ``signoff run signoff/iowa_mqm.toml --record`` read it.

=======================  =============  =============
Item                     r07            r08
=======================  =============  =============
setup, func, slow        -0.159 ns      -0.267 ns
setup endpoints missed   93             30
hold, shift              -0.046 ns      met
antenna nets             1              0
slow macro pins          4 to 7         1
clock slew over 150 ps   14 pins        0
=======================  =============  =============

The setup miss moved to the per-queue clock gates. The worst path runs from admission's registered queue number to the enable of queue 85's clock gate, across the queue file. The flow's own extraction still reads it as met (+0.143 ns), so the 0.35 ns margin did not cover the 1.12 capacitance factor there. A new electrical item failed: 159 ports meet logic with no buffer between, where the earlier runs had port buffers, which the routed repair with slew and load margins took out.
