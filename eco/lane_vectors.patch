--- a/tests/cases/unit/lane/make_vectors.py
+++ b/tests/cases/unit/lane/make_vectors.py
@@ -90,7 +90,7 @@
     args = parser.parse_args()
 
     rng = random.Random(args.seed)
-    lane = LaneModel(args.contexts)
+    lane = LaneModel(args.contexts, revision='eco')
     os.makedirs(args.out, exist_ok=True)
 
     with open(os.path.join(args.out, 'stripes.txt'), 'w') as table, \
@@ -106,7 +106,7 @@
             count = 0
             code_words = 0
             if enable:
-                stream = binarize_stripe(rows, args.contexts)
+                stream = binarize_stripe(rows, args.contexts, 'eco')
                 for index, decision in enumerate(stream):
                     first = index == 0
                     last = index == len(stream) - 1
