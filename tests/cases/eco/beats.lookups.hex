00045F0053D05C6D
10045F0053D05C6D
30046000704A8FA0
00046201F7B4E7DA
10046201F7B4E7DA
2004620097B9A2DD
3004630153D05C6D
0004650253D05C6D
20046501704A8FA0
3004660253D05C6D
1004670297B9A2DD
00046803F7B4E7DA
2004680253D05C6D
30046903F7B4E7DA
20046B03704A8FA0
10046C0397B9A2DD
30046C0453D05C6D
00046D0497B9A2DD
20046D0453D05C6D
30046E05F7B4E7DA
10047004F7B4E7DA
2004700553D05C6D
0004710553D05C6D
1004710553D05C6D
3004710653D05C6D
00047306F7B4E7DA
2004730653D05C6D
10047406704A8FA0
20047507F7B4E7DA
1004760753D05C6D
3004770797B9A2DD
0004780797B9A2DD
2004780853D05C6D
10047908704A8FA0
20047A09F7B4E7DA
10047B0953D05C6D
00047C08704A8FA0
30047D0897B9A2DD
00047E0953D05C6D
10047E0A53D05C6D
20047F0A97B9A2DD
1004800BF7B4E7DA
0004810A704A8FA0
30048109704A8FA0
0004830B53D05C6D
1004830C53D05C6D
3004830A53D05C6D
1004850DF7B4E7DA
0004860C53D05C6D
2004860B97B9A2DD
3004860B704A8FA0
0004880DF7B4E7DA
3004880C53D05C6D
20048A0C704A8FA0
00048B0E53D05C6D
10048B0E97B9A2DD
30048B0D53D05C6D
20048C0D53D05C6D
00048D0FF7B4E7DA
30048D0EF7B4E7DA
20048F0E704A8FA0
3004900F53D05C6D
2004910F53D05C6D
1004920F97B9A2DD
30049210F7B4E7DA
0004931097B9A2DD
2004941053D05C6D
10049610704A8FA0
20049611F7B4E7DA
1004981153D05C6D
3004981197B9A2DD
2004991253D05C6D
00049A1197B9A2DD
10049B12704A8FA0
20049C13F7B4E7DA
10049D1353D05C6D
00049E12704A8FA0
30049F1297B9A2DD
0004A01353D05C6D
1004A01453D05C6D
2004A21497B9A2DD
0004A314704A8FA0
1004A315F7B4E7DA
3004A413704A8FA0
0004A51553D05C6D
1004A616FCFA6A55
3004A61453D05C6D
2004A715B8A57AE6
0004A816FCFA6A55
1004A91753D05C6D
2004A916923D2B09
3004A915F00103FA
0004AB1753D05C6D
2004AB17CF69869B
3004AB1699018724
1004AC18B8A57AE6
0004AE182B5331D7
1004AE19923D2B09
2004AE18F00103FA
3004AF17CD6B48D5
0004B01910267FB8
1004B01ACF69869B
2004B01999018724
0004B21A53D05C6D
3004B2182B5331D7
1004B31BD31C7106
2004B41ACD6B48D5
3004B41910267FB8
0004B51BD31C7106
1004B51C90F77CAC
3004B61A53D05C6D
0004B71C90F77CAC
1004B71D03F9EB12
2004B71BCD6B48D5
0004B91D03F9EB12
1004B91E53D05C6D
3004B91B1BF0059A
3004BA1CBDA4C109
0004BB1E53D05C6D
3004BB1DBDA4C109
1004BC1FCD6B48D5
2004BD1C53D05C6D
0004BE1F1BF0059A
3004BE1E1BF0059A
0004BF00BDA4C109
3004BF1FBDA4C109
0004C001BDA4C109
3004C000BDA4C109
1004C20053D05C6D
2004C21D1BF0059A
0004C30253D05C6D
2004C31EBDA4C109
3004C30153D05C6D
2004C41FBDA4C109
0004C60353D05C6D
1004C70153D05C6D
2004C700F7B4E7DA
3004C70253D05C6D
2004C90153D05C6D
0004CA0453D05C6D
1004CB0253D05C6D
2004CC0253D05C6D
FFFFFFFFFFFFFFFF
