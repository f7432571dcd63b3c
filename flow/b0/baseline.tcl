# revision B0's baseline: A0's flow and settings on A1's sources. A1's logic
# is in these sources, so the nets that A0 kept for A1's metal-only changes
# are ordinary nets here; nothing else differs from A0.
set a1_kept_nets {}
