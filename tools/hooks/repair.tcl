# laypnr buffers reset nets and block inputs against switching neighbours,
# which no limit of the kit or of sign-off asks for. On this chip those cures
# pushed the rst_n paths to the receivers 1.1 ns past their bound, so they
# are off. The setting is kept in the database.
set_signoff_parts -noise_cures 0
