# Repair options of the post-route ECO. Setup repair must not place a crowded die again, which would move
# cells that the ECO keeps. Hold repair pads only the endpoints that miss the margin, because by default it also
# pads those that meet it narrowly (RSZ-9495).
set eco_setup_options {-skip_placing_again}
set eco_hold_options {-hold_missed_only}
