# The DEF for the layout picture, which klayout draws with flow/lib/picture.py.
read_db $::env(ODB)
write_def $::env(DEF)
