Closing runs
============

Each closing run is ``make signoff`` from a clean clone with an empty build folder: both levels from the RTL to GDS with the post-route ECO, the whole sign-off run of each (``--record``), the hand-off views and the project's own checks.

First closing run (a9a626a)
---------------------------

Run from 15:59:48 to 16:53:30 UTC. Both levels gave SIGNOFF PASS, and the hand-off views were written. ``make signoff`` still failed, because two of the 18 own checks failed:

.. code-block:: text

   SIGNOFF PASS sova_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL view accuracy sova_lane: 3 items
   FAIL view accuracy sova_top: 7 items

The view checks compare each level's timing view against flat timing, or the top's own timing, at its pins. In this run the flat side read sign-off's parasitics, which earlier trial runs had not had, and the views came from the router's extraction. The two extractions disagree: over the partition's 19,825 loaded nets sign-off's capacitance is 0.87 of the router's on average (0.47 to 1.10), and its resistance 2% higher. The views were therefore up to 7.8 ps pessimistic at the partition's pins and up to 16.7 ps off either way at the top's ports (``rx0_frame``, ``dec2_llr[15]``), which the checks' bound of 5 ps does not allow.

OpenROAD's extraction of the final DEF with the kit's rules and via resistances gave sign-off's SPEF, equal apart from its header. A new stage at each level (``extract-lane``, ``extract-top``) now writes the views' and the hand-off's parasitics that way. The router's own stages keep their extraction, which is pessimistic for setup, and sign-off judges with its own. Both view checks then passed on a rebuilt layout, with no register or port error above 1.3 ps.

The list of worst flat paths that this run left was written by the flat timing check's failing case, which ran last, so it shows that case's slack. The check now leaves the file to real runs.

Second closing run (6cd12d8)
----------------------------

Run from 16:56:18 UTC, in a clean clone beside the locked limits, so the lock check ran too. Both levels gave SIGNOFF PASS and recorded their figures in ``signoff.csv``:

.. code-block:: text

   SIGNOFF PASS sova_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's layout is the one of the first run, since nothing of its flow changed. The top was built again, because its synthesis and layout read the partition's views, which now come from the new extraction.
