Runs
====

Each run that decided something has a record in this folder.  Slack is in
ns, the setup figures at the slow corner and hold the worst of both corners.
Cell area is the standard-cell area without fill, in um2.  Figures before
routing are estimates from placement or global routing, and figures after
it come from extracted parasitics.

RUN_TABLE
