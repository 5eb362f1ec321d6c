R30: first try of release 1.2's sign-off runs
=============================================

Commit 090e5f0, ``make signoff RELEASE=1 THREADS=8`` and ``make signoff GRADE=950 RELEASE=1 THREADS=8``, each in a fresh clone with the lock folder beside it, side by side.

The 850 MHz run ended with ``SIGNOFF PASS sagaing_cabac_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults``, every own check, the views check and the spare check passing, and ``MAKE_EXIT=0`` after 101 minutes.

The 950 MHz run's sign-off ended with ``SIGNOFF PASS sagaing_cabac_950_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults``, and every own check and the spare check passed, but its views check failed and the make log ends ``MAKE_EXIT=2``:

::

   laypnr -no_init -no_splash -exit -threads 8 flow/final.tcl > build/logs/final.log 2>&1 || { tail -40 build/logs/final.log; exit 1; }
   [ERROR STA-0340] flow/final.tcl can't be opened.
   make[1]: *** [Makefile:181: release-abstract] Error 2
   views FAILED

The 950 MHz grade's views check compares the grade's abstract with the release's, and builds the release's layout in build/ where it is missing. The spare layout's views are made with ``ECO_LAYOUT=spares`` and its scan and placement inputs on make's command line, and make passes such variables on to every sub-make, so the sub-make that builds the release took the release's final database for an ECO's and looked for a stage script of that name. The working checkout of run R28 already held the release's build, so the fault had not shown there. Commit 8672ab9 sets those variables back in that sub-make. With it, the views check of this run's 950 MHz spare layout, run again in the same clone, built the release's layout and abstract and passed (``Other grade: 469 pins and 851 reserved tracks compared with build/views/sagaing_cabac.lef, 0 differences``, ``VIEWS PASS``).

Both runs were then repeated from clean checkouts of 8672ab9 (runs R31 and R32). The 850 MHz run's figures here equal R31's; they are not the record.
