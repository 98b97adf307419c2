Hand-off constraints
====================

The project's constraint files count each port's budget from the clock pin of the register
nearest to the layout's mean clock arrival, which a helper of the sign-off environment finds as
the files are read. The hand-off cannot carry that helper, so until this run a chip team had to
supply that arrival for each clock and corner itself (listed among the README's known
weaknesses). ``scripts/handoff_sdc.py`` (``make handoff-sdc BLOCK=...``) now writes, for each
mode of a level's sign-off configuration and each corner, one self-contained file resolved on
the final netlist and parasitics, and checks it:

- the source side reads the mode's file in OpenSTA with the sign-off environment, as the
  sign-off does, one corner a session, and writes the constraints out with the chosen register
  named by ``-reference_pin``;
- the resolved side reads that file alone, in a session where the helper is not loaded, and
  writes it out again;
- the setup and hold slack of every endpoint and of every input must agree within 0.001 ps, an
  endpoint timed on one side only fails, the file written out again must equal the source
  side's text line by line, and a file that sources another file or names the helper fails.

Runs handoff_sdc_1 (tile) and handoff_sdc_2 (top)
-------------------------------------------------

On the tile's sign-off layout and the top's final layout top_final_13 (files of commit
e6a19f9), with the scripts of the commit that adds this record, every file passed:

==========  =======================  =================  ================  ====================
level       modes                    corners            timed endpoints   result
==========  =======================  =================  ================  ====================
zcull_tile  func, shift, capture     slow, typical,     13,484 to 13,486  9 of 9 files equal
                                     fast
zcull       func, shift, capture,    slow, typical,     46,771 to 47,135  12 of 12 files equal
            bist                     fast
==========  =======================  =================  ================  ====================

The tile's nine sessions took under two minutes, the top's twelve about eleven at three
sessions of two threads, beside another run.

The register at the mean differs by corner, so one file per mode would not do. At the top the
``clk`` reference in func mode is ``g_path[4].u_record_path.update_class[1]`` at the slow corner,
``g_path[0].u_record_path.u_quads.in_transfer[29]`` at the typical and
``g_path[0].u_record_path.in_flight[33]`` at the fast. These files are resolved on the
hand-off's parasitics, the flow's own extraction; the sign-off reads its own extraction and so
chose other registers (``g_path[1].u_record_path.read_block[70]`` for ``clk`` at the slow corner
in func mode). On the hand-off's parasitics, the top's worst setup slack is +0.25 ps at the slow
corner and its worst hold slack +7.17 ps at the fast, in every mode but shift (setup +419.1 ps),
against the sign-off's +0.99 ps and +7.2 ps on its own. The flow's timer reads -0.2 ps on the
same extraction (top_final_13, listed in the pending file): on the worst path, from
``sc_ready[3]`` to record path 3's ``out_transfer[50]``, the reference register's arrival is
0.1 ps later there and the nine cells of the data path take 0.4 ps more.

With the slow and fast corners loaded in one session, a probe on the same files read -58 ps of
setup and -122 ps of hold on ``axi_clk``, which the divider's clock gate generates: the timer
mixes the corners in the latency of a generated clock. The resolved files are meant to be read
one corner a session, as here and at sign-off.

Each file names its layout (handoff_sdc_3)
------------------------------------------

A resolved file is right only for the layout whose registers it names. Since the commit that
adds this section, each file's header names the final layout that the file was resolved on, by
path and SHA-256 digest (``# Layout: build/zcull/final/zcull.def sha256 ...``); the final stage
writes that layout together with the netlist and parasitics that the files are resolved on. The
check fails on a file that names no layout or another digest than the current layout's, and flat
timing fails likewise before it reads any file (record "Flat timing of the top", section "Resolved
files tied to the layout").

Run handoff_sdc_3 wrote and checked the files of both levels again on the same layouts
(top_final_13, digest 120e7c8a...; the tile's 4e15be86...): 12 of 12 files of the top and 9 of
9 of the tile passed, with the same numbers of timed endpoints as before, the top's in about eight
minutes at five sessions of two threads. The earlier files were overwritten, so the rest of
their text was not compared with the new.

Bad inputs
----------

``make handoff-sdc-test`` (``tests/handoff_sdc/bad_input.py``) first writes the tile's func-mode
file at the slow corner, which must pass, then feeds the check bad copies. The first five were
caught in four minutes; all six, with ``other_layout``, were caught in the run with
handoff_sdc_3:

=================  ===============================================  ==============================
case               bad file                                         what the check reported
=================  ===============================================  ==============================
missing_file       none                                             the missing resolved file
other_layout       the header's layout digest changed in its        resolved on another layout
                   first digit                                      than the current one
helper_sourced     the helper sourced again in the first line       line 1 depends on the sign-off
                                                                    environment
moved_reference    every ``clk`` budget counted from another        setup and hold slacks that
                   register (``upd_valid``)                         differ from the source's
dropped_delay      the late input delay of ``blk_valid`` left out   ``blk_valid`` untimed for
                                                                    setup, and the rewritten text
                                                                    differs
lost_case          the mode's case analysis on ``scan_en`` left     endpoints timed that the
                   out                                              source leaves untimed
=================  ===============================================  ==============================

The first version compared endpoint slacks only, and missed dropped_delay: ``blk_valid`` is not
the worst path into any endpoint, so no endpoint's slack moved. The check now also compares
every input's slack and the text written out again.

Not done
--------

The resolved files hold what OpenSTA's ``write_sdc`` writes; comments, and with them the
exceptions' written reasons, stay in the project's files, which the hand-off carries beside
them. The files were read by OpenSTA, and by the router's timer in the timer probe (record "Two
timers compared"), by no other tool.
