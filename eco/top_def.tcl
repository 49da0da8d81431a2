# TOP OF THE ECO
# The top's database is release 1.5's. Its DEF is written from that database in the ECO's own run folder,
# so that sign-off's frozen check compares the ECO's top with the release's.
read_db $::env(ODB)
write_def $::env(DEF)
