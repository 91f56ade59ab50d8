74ecffc9db858323d1dc07f4de11405dcd76fe9eff4e80628087c0f7f5cccb42  full-rate grade release 1.5 layout DEF, macro clock gates (commit 704ddf8)
