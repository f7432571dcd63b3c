Runs
====

``runs.csv`` holds one row for each run that decided something. Setup figures are the slow corner (1.08 V, 125 C) in functional mode with 5% derates, hold the worse of slow and fast, all from the flow's own timing with estimated parasitics, so they are estimates until sign-off extracts the routed layout. Overflow is the global router's total overflow in tracks. Cell area counts standard cells without macros and without spares.

Each record below gives the cause, the fix and the figures before and after.

- ``r01_first_synthesis.rst``: the first synthesis of the whole RTL, which set NUM_QUEUES.
- ``r02_trial_placement_256.rst``: the trial placement at 256 queues.
- ``r03_route_congestion_160.rst``: the first attempt to route, which stopped on congestion.
- ``r04_ci_flow_160.rst``: the flow as CI runs it, through the clock tree.
