5ae0b213a6187c565788d1a7630cdb69aa354b2a8a973201e735faaaf106ccc3  base grade base-layer database DEF, release 1.3 RTL with spares (commit 2d33988)
