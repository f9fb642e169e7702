30468664bdc2e2f2b264484ea50ce29670c91250f04bc774568d169305834cad  final.odb
ced241a5a1871b9daf593a011d0b91ce082861007559561a12c29b1532f50d06  final.def
59d208d83d70f20b5e8167e12e6e03327b2f9c1078895246c7559149798cd8a4  final.v
5b8c6e9cd0cf345fb71a698f9ce9bdb180776fa8f28e379f8d8c850ae814da43  final.gds
