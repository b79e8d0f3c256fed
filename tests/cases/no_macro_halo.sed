# The macro placement script without its halos.
/^ *set_macro_halo /d
