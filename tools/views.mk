# HAND-OFF VIEWS
# The ECO round's database is laypnr's own, so the sessions that write the views from it run in laypnr, one thread each
VIEWS_LAYOUT_RUN = $(LAYPNR) -threads 1 -exit -no_init
