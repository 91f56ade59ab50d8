a4d21cfe3ebd299808de5ea05ce8b9c06f93c0e986dbdf2de7b3fd5caf300468  full-rate grade base-layer database DEF, release 1.3 RTL with spares (commit 2d33988)
