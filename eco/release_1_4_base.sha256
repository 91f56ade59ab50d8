51f2ebbfc397acf9edad5fe1384174659b914d8d626b68c77c642fe71a433810  base grade release 1.4 ECO layout DEF, metal-only change on the base-layer database (commit c53ee93)
