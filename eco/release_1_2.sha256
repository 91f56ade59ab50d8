721b094165e8bcab113eb9b868cc4aa6597fbc152d73128c240ccd866c3c3e96  release 1.2 base-grade ECO layout DEF (commit 8b94be4)
