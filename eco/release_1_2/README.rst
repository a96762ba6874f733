..
   ============================================================================
   README.rst : release 1.2 metal-only ECO, kept for reference
   ============================================================================

===========================
Release 1.2 metal-only ECO
===========================

Release 1.2 was built as a metal-only ECO on the release 1.1 database, with
the sticky abort flag (STATUS.ABORTED) mapped onto spare cells. The files
below are that ECO as it stood at its release commit, 3568c05. Main builds
every later release from synthesis, so nothing here is included by the
Makefile, run by CI or needed by the current layout.

========================  =========================  =====================================
File                      Path at commit 3568c05     Content
========================  =========================  =====================================
eco1.mk                   eco/eco1.mk                make targets of the ECO and its
                                                     sign-off
eco1_edit.tcl             eco/eco1_edit.tcl          edit of the 1.1 database onto spare
                                                     cells
strahan_fsc_eco1.patch    eco/strahan_fsc_eco1.patch RTL, bench and model change of 1.2
strahan_fsc_eco1.toml     signoff/strahan_fsc_eco1   sign-off configuration of the ECO
                          .toml
========================  =========================  =====================================

The ECO runs only from a checkout of commit 3568c05, where these files sit at
the paths given, with ``make eco1`` after the 1.1 build. The release notes,
section on release 1.2, give the commands and results.
