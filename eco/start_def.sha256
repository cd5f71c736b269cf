# Digest (SHA-256) of release 1.2's final DEF, from runs 18 and 19 (release commit 4816b5f).
# The ECO of revision 2 starts only from a rebuilt layout with this digest.
f8346a4f99b27347cc9933c3b8b88124b833f35c92ecf2423006e9000e9cf6ab  trm.def
