# Prefetch-disable ECO of release 1.3 (not part of this commit's build)

These files built release 1.3: the prefetch-disable change as an ECO on release 1.2's routed
layout (patched sources, reference synthesis, placement of the new cells between held wires, hold
repair, fill, routing splice, reports and sign-off). Revision B holds prefetch disable in its RTL,
so its layout needs none of them: no make rule, CI step or sign-off run of this commit reads this
folder.

They run at commit da4eafc, where `eco.mk` stood as `mk/eco.mk` and `atp_eco.toml` as
`signoff/atp_eco.toml`: check out da4eafc, then `make signoff` and `make eco-signoff` with
`PYTHON_EXE` set and an empty `build/` (README, Status: release 1.3 is run 24). The files here are
byte for byte those of da4eafc.
