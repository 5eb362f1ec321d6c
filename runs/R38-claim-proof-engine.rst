R38: the claim proofs' PDR engine, run again and again on one model
====================================================================

Proofs of commit e1e34d1 (formal/claims_drain.sby, claims_rice.sby and claims_walk_wait.sby, with the RTL of release 1.3), run in a scratch folder. A CI run of that commit had failed on the drain proof, which ended at its 120 s timeout with neither engine done, where the same proof had passed on the earlier CI runs on record.

How it was run
--------------

Each proof's model was written by SymbiYosys (``sby -f -d DIR formal/claims_NAME.sby``, which also proved all three). The script below then ran ABC's PDR 24 times on each model, one run at a time, with an empty environment as in CI, each run stopped after 15 s, once with the command line that SymbiYosys gives it (``pdr -v -l``) and once with its anytime schedule toggled off again (``pdr -v -l -l``):

.. code-block:: bash

   #!/usr/bin/env bash
   # Runs ABC's pdr 24 times on each proof's model, with and without the anytime schedule.
   # Usage: pdr_repeat.sh SBY_FOLDER... (each made by sby from formal/claims_NAME.sby)
   n=24
   for dir in "$@"; do
     md5=$(md5sum < "$dir/model/design_aiger.aig" | cut -c1-8)
     for opt in "pdr -v -l" "pdr -v -l -l"; do
       proved=0; timeouts=0; other=0; times=""
       for i in $(seq 1 $n); do
         timeout 15 env -i PATH="$PATH" yosys-abc -c "read_aiger $dir/model/design_aiger.aig; fold; strash; $opt" > last.log 2>&1
         rc=$?
         if [ $rc -eq 124 ]; then timeouts=$((timeouts+1))
         elif grep -q "Property proved" last.log; then
           proved=$((proved+1)); times="$times $(sed -n 's/.*Property proved. *Time = *\([0-9.]*\) sec.*/\1/p' last.log)"
         else other=$((other+1)); fi
       done
       range=$(echo $times | tr ' ' '\n' | sort -g | sed -n '1p;$p' | paste -sd-)
       echo "$(basename $dir) model $md5 | $opt | proved $proved (${range} s) | past 15 s $timeouts | other $other | of $n"
     done
   done

Results
-------

Its output::

   drain model fd20f206 | pdr -v -l | proved 21 (0.77-2.42 s) | past 15 s 3 | other 0 | of 24
   drain model fd20f206 | pdr -v -l -l | proved 24 (0.85-1.31 s) | past 15 s 0 | other 0 | of 24
   rice model 47994393 | pdr -v -l | proved 24 (0.05-0.08 s) | past 15 s 0 | other 0 | of 24
   rice model 47994393 | pdr -v -l -l | proved 24 (0.04-0.06 s) | past 15 s 0 | other 0 | of 24
   walk_wait model 5e2fec16 | pdr -v -l | proved 24 (0.11-0.18 s) | past 15 s 0 | other 0 | of 24
   walk_wait model 5e2fec16 | pdr -v -l -l | proved 24 (0.11-0.17 s) | past 15 s 0 | other 0 | of 24

The drain model is the same file on every run, so the spread comes from the anytime schedule, whose time slices depend on how fast each step runs: a run that proved took at most 2.4 s, and the others went on past 15 s. One whole drain proof under SymbiYosys, run with an empty environment, ran past its 120 s timeout, as in the failed CI run. Two earlier series of the same kind on the drain model, before the script counted times, gave 8 and 4 of 24 default runs past 15 s, and none of 30 with the schedule off. Rice and walk_wait never went past 15 s.

Change
------

Each proof's engine line is now ``abc pdr -l``, which SymbiYosys turns into ``pdr -v -l -l``, so the schedule is off. The Yices engine beside it is unchanged. With the change, six whole proofs of each claim under SymbiYosys, run side by side, passed with PDR done in 0.04 to 2.1 s, and a drain claim made false on purpose (the sealed record's term taken out of the assertion, in a scratch copy) failed with a counterexample at step 3 (found by the Yices engine's base case).

Not done: the proofs were not run on another machine, and no bound was set on PDR's own run time beyond the proof's 120 s timeout.
