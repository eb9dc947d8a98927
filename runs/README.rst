Runs
====

``runs.csv`` holds one line for every run that decided something, with the
stage it reached and its figures. A short record (``NNN-name.rst``) of each
such run gives the failing paths or report lines, the diagnosis, the fix that
followed, and the figures before and after. Slack is in ps at the SS corner
with 5% OCV and 27 ps of setup uncertainty unless a record says otherwise.
Figures that rest on the SRAMs' typical-only view are estimates.
